// Lane ALU

module lane_alu (
    input  wire         clk,
    input  wire         scan_en,

    input  wire [4:0]   operation,
    input  wire [6:0]   immediate,
    input  wire         execute,

    input  wire [127:0] source1,
    input  wire [127:0] source2,
    input  wire [127:0] source3,
    output reg  [127:0] result_q
);

    localparam OP_ADD = 5'h01;
    localparam OP_SUB = 5'h02;
    localparam OP_MIN = 5'h03;
    localparam OP_MAX = 5'h04;
    localparam OP_AND = 5'h05;
    localparam OP_OR  = 5'h06;
    localparam OP_XOR = 5'h07;
    localparam OP_SEL = 5'h08;
    localparam OP_SLL = 5'h09;
    localparam OP_SRL = 5'h0a;
    localparam OP_SRA = 5'h0b;

    // Decode the element width and shift amount in cycle 4
    wire       width8 = (immediate[1:0] == 2'd0);
    wire       width16 = (immediate[1:0] == 2'd1);
    wire [5:0] element_bits = width8 ? 6'd8 : width16 ? 6'd16 : 6'd32;
    wire [4:0] shift_amount = width8 ? {2'b00, immediate[4:2]} :
                              width16 ? {1'b0, immediate[5:2]} :
                              immediate[6:2];

    wire subtract = (operation == OP_SUB) | (operation == OP_MIN) | (operation == OP_MAX);
    wire shift_arithmetic = (operation == OP_SRA);

    // Mark the bits that stay inside their element after a right shift
    wire [31:0] keep;

    genvar position;

    generate
        for (position = 0; position < 32; position = position + 1) begin : masks
            wire [5:0] offset = width8 ? (position % 8) :
                                width16 ? (position % 16) :
                                position;
            assign keep[position] = (offset + {1'b0, shift_amount}) < element_bits;
        end
    endgenerate

    // Register the controls for cycle 5
    // A separator bit between bytes passes the carry (1 and 0), kills it
    // (0 and 0) or forces the next element's carry in (1 and 1), so one
    // adder serves 8, 16 and 32-bit elements.
    reg        use_adder_q;
    reg        use_minmax_q;
    reg        use_and_q;
    reg        use_or_q;
    reg        use_xor_q;
    reg        use_select_q;
    reg        use_shift_q;
    reg        minimum_q;
    reg        subtract_q;
    reg        shift_left_q;
    reg        width8_q;
    reg        width16_q;
    reg [2:0]  separator_a_q;
    reg [2:0]  separator_b_q;
    reg [4:0]  shift_amount_q;
    reg [31:0] keep_q;
    reg [31:0] fill_q;

    always @(posedge clk) begin
        use_adder_q <= (operation == OP_ADD) | (operation == OP_SUB);
        use_minmax_q <= (operation == OP_MIN) | (operation == OP_MAX);
        use_and_q <= (operation == OP_AND);
        use_or_q <= (operation == OP_OR);
        use_xor_q <= (operation == OP_XOR);
        use_select_q <= (operation == OP_SEL);
        use_shift_q <= (operation == OP_SLL) | (operation == OP_SRL) | (operation == OP_SRA);
        minimum_q <= (operation == OP_MIN);
        subtract_q <= subtract;
        shift_left_q <= (operation == OP_SLL);
        width8_q <= width8;
        width16_q <= width16;
        separator_a_q[0] <= width8 ? subtract : 1'b1;
        separator_a_q[1] <= (width8 | width16) ? subtract : 1'b1;
        separator_a_q[2] <= width8 ? subtract : 1'b1;
        separator_b_q[0] <= width8 & subtract;
        separator_b_q[1] <= (width8 | width16) & subtract;
        separator_b_q[2] <= width8 & subtract;
        shift_amount_q <= shift_amount;
        keep_q <= keep;
        fill_q <= {32{shift_arithmetic}} & ~keep;
    end

    // Compute each 32-bit word in cycle 5
    wire [127:0] result;

    genvar word;
    genvar index;

    generate
        for (word = 0; word < 4; word = word + 1) begin : words
            wire [31:0] a = source1[32*word +: 32];
            wire [31:0] b = source2[32*word +: 32];
            wire [31:0] c = source3[32*word +: 32];

            // Add or subtract with element separators
            wire [31:0] b_operand = b ^ {32{subtract_q}};
            wire [34:0] adder_a = {a[31:24], separator_a_q[2], a[23:16], separator_a_q[1],
                                   a[15:8], separator_a_q[0], a[7:0]};
            wire [34:0] adder_b = {b_operand[31:24], separator_b_q[2], b_operand[23:16], separator_b_q[1],
                                   b_operand[15:8], separator_b_q[0], b_operand[7:0]};
            wire [34:0] adder_sum = adder_a + adder_b + {34'd0, subtract_q};

            wire [31:0] sum = {adder_sum[34:27], adder_sum[25:18], adder_sum[16:9], adder_sum[7:0]};

            // Compare signed at each byte's top bit
            wire [3:0] less_at_byte;
            wire [3:0] take_b;

            for (index = 0; index < 4; index = index + 1) begin : bytes
                assign less_at_byte[index] = (a[8*index+7] ^ b[8*index+7]) ? a[8*index+7] : sum[8*index+7];
            end

            for (index = 0; index < 4; index = index + 1) begin : selects
                wire less = width8_q ? less_at_byte[index] :
                            width16_q ? less_at_byte[index | 1] :
                            less_at_byte[3];
                assign take_b[index] = less ^ minimum_q;
            end

            wire [31:0] minmax = {take_b[3] ? b[31:24] : a[31:24],
                                  take_b[2] ? b[23:16] : a[23:16],
                                  take_b[1] ? b[15:8] : a[15:8],
                                  take_b[0] ? b[7:0] : a[7:0]};

            // Shift right, reversing the word for a left shift
            wire [31:0] a_reversed;
            wire [31:0] sign;

            for (index = 0; index < 32; index = index + 1) begin : bits
                assign a_reversed[index] = a[31-index];
                assign sign[index] = width8_q ? a[8*(index/8)+7] :
                                     width16_q ? a[16*(index/16)+15] :
                                     a[31];
            end

            wire [31:0] shift_input = shift_left_q ? a_reversed : a;
            wire [31:0] shifted = (shift_input >> shift_amount_q) & keep_q;
            wire [31:0] shifted_reversed;

            for (index = 0; index < 32; index = index + 1) begin : reverse
                assign shifted_reversed[index] = shifted[31-index];
            end

            wire [31:0] shift_result = shift_left_q ? shifted_reversed : (shifted | (fill_q & sign));

            // Merge the results
            assign result[32*word +: 32] = ({32{use_adder_q}} & sum)
                                         | ({32{use_minmax_q}} & minmax)
                                         | ({32{use_and_q}} & (a & b))
                                         | ({32{use_or_q}} & (a | b))
                                         | ({32{use_xor_q}} & (a ^ b))
                                         | ({32{use_select_q}} & ((a & c) | (b & ~c)))
                                         | ({32{use_shift_q}} & shift_result);
        end
    endgenerate

    // Load the result register at edge 5
    wire result_clock;

    clock_gate u_result_gate (
        .clk     (clk),
        .en      (execute),
        .test_en (scan_en),
        .gclk    (result_clock)
    );

    always @(posedge result_clock) begin
        result_q <= result;
    end

endmodule

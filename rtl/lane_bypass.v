// Lane operand holds and bypass

module lane_bypass (
    input  wire         clk,
    input  wire         scan_en,

    input  wire [3:0]   slot_read,
    input  wire [7:0]   slot_bank,
    input  wire [511:0] bank_data,
    input  wire [8:0]   bypass_select,

    input  wire         alu_write,
    input  wire         alu_aged,
    input  wire [127:0] alu_result,
    input  wire [127:0] mac_result,

    output wire [127:0] operand1,
    output wire [127:0] operand2,
    output wire [127:0] operand3,
    output wire [127:0] store_data
);

    wire [511:0] hold_data;
    wire [383:0] operand_data;

    genvar slot;

    // Steer each slot's bank into its hold
    // Slots not read in this read cycle keep their hold, which carries the
    // slots read in earlier cycles of a bundle with a bank conflict.
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : holds
            wire [1:0]   bank = slot_bank[2*slot+1:2*slot];
            wire [127:0] read_data = (bank == 2'd0) ? bank_data[127:0] :
                                     (bank == 2'd1) ? bank_data[255:128] :
                                     (bank == 2'd2) ? bank_data[383:256] :
                                     bank_data[511:384];
            wire         hold_clock;
            reg  [127:0] hold_q;

            clock_gate u_gate (
                .clk     (clk),
                .en      (slot_read[slot]),
                .test_en (scan_en),
                .gclk    (hold_clock)
            );

            always @(posedge hold_clock) begin
                hold_q <= read_data;
            end

            assign hold_data[128*slot +: 128] = hold_q;
        end
    endgenerate

    assign store_data = hold_data[511:384];

    // Age the ALU result
    wire         age2_clock;
    wire         age3_clock;
    reg  [127:0] age2_q;
    reg  [127:0] age3_q;

    clock_gate u_age2_gate (
        .clk     (clk),
        .en      (alu_write),
        .test_en (scan_en),
        .gclk    (age2_clock)
    );

    clock_gate u_age3_gate (
        .clk     (clk),
        .en      (alu_aged),
        .test_en (scan_en),
        .gclk    (age3_clock)
    );

    always @(posedge age2_clock) begin
        age2_q <= alu_result;
    end

    always @(posedge age3_clock) begin
        age3_q <= age2_q;
    end

    // Select among five sources in cycle 5
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : operands
            wire [2:0] code = bypass_select[3*slot+2:3*slot];
            reg  [4:0] source_q;

            always @(posedge clk) begin
                source_q[0] <= (code == 3'd0);
                source_q[1] <= (code == 3'd1);
                source_q[2] <= (code == 3'd2);
                source_q[3] <= (code == 3'd3);
                source_q[4] <= (code == 3'd4);
            end

            assign operand_data[128*slot +: 128] = ({128{source_q[0]}} & hold_data[128*slot +: 128])
                                                 | ({128{source_q[1]}} & alu_result)
                                                 | ({128{source_q[2]}} & age2_q)
                                                 | ({128{source_q[3]}} & age3_q)
                                                 | ({128{source_q[4]}} & mac_result);
        end
    endgenerate

    assign operand1 = operand_data[127:0];
    assign operand2 = operand_data[255:128];
    assign operand3 = operand_data[383:256];

endmodule

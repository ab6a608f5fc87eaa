// Lane dot-product unit

module lane_dot (
    input  wire         clk,
    input  wire         scan_en,

    input  wire [3:0]   stage_valid,
    input  wire         narrow,

    input  wire [127:0] source1,
    input  wire [127:0] source2,
    input  wire [127:0] source3,
    output reg  [127:0] result_q
);

`include "vpu_config.vh"

    // stage_valid bit k is a DOT or NARROW in cycle 5+k
    wire execute_valid = stage_valid[0];
    wire sum_valid;
    wire accumulate_valid;

    // Take the accumulator and operation in cycle 5
    wire         accumulator_clock;
    reg  [127:0] accumulator_q;
    reg          narrow_q;

    clock_gate u_accumulator_gate (
        .clk     (clk),
        .en      (execute_valid),
        .test_en (scan_en),
        .gclk    (accumulator_clock)
    );

    always @(posedge accumulator_clock) begin
        accumulator_q <= source3;
        narrow_q <= narrow;
    end

    // Multiply the sixteen byte pairs
    // Each product is registered as a carry-save pair of 18-bit rows, so the
    // carry-propagate add falls in cycle 6, once for the four products of a word.
    wire [575:0] products;

    genvar multiplier;

    generate
        if (MULTS_PER_LANE == 16) begin : one_pass
            wire         product_clock;
            wire [575:0] product;
            reg  [575:0] product_q;

            for (multiplier = 0; multiplier < 16; multiplier = multiplier + 1) begin : multipliers
                lane_multiplier u_multiplier (
                    .a             (source1[8*multiplier +: 8]),
                    .b             (source2[8*multiplier +: 8]),
                    .product_sum   (product[36*multiplier +: 18]),
                    .product_carry (product[36*multiplier+18 +: 18])
                );
            end

            clock_gate u_product_gate (
                .clk     (clk),
                .en      (execute_valid & ~narrow),
                .test_en (scan_en),
                .gclk    (product_clock)
            );

            always @(posedge product_clock) begin
                product_q <= product;
            end

            assign products = product_q;
            assign sum_valid = stage_valid[1];
            assign accumulate_valid = stage_valid[2];
        end else begin : two_pass
            // Bytes 0 to 7 multiply in cycle 5 and bytes 8 to 15 in cycle 6,
            // from a copy taken at edge 5 because the holds move on.
            wire         first_clock;
            wire         second_clock;
            wire         second_pass = stage_valid[1] & ~narrow_q;
            wire [287:0] product;
            reg  [127:0] upper_q;
            reg  [287:0] product_low_q;
            reg  [287:0] product_high_q;

            wire [63:0] factors1 = second_pass ? upper_q[63:0] : source1[63:0];
            wire [63:0] factors2 = second_pass ? upper_q[127:64] : source2[63:0];

            for (multiplier = 0; multiplier < 8; multiplier = multiplier + 1) begin : multipliers
                lane_multiplier u_multiplier (
                    .a             (factors1[8*multiplier +: 8]),
                    .b             (factors2[8*multiplier +: 8]),
                    .product_sum   (product[36*multiplier +: 18]),
                    .product_carry (product[36*multiplier+18 +: 18])
                );
            end

            clock_gate u_first_gate (
                .clk     (clk),
                .en      (execute_valid & ~narrow),
                .test_en (scan_en),
                .gclk    (first_clock)
            );

            clock_gate u_second_gate (
                .clk     (clk),
                .en      (second_pass),
                .test_en (scan_en),
                .gclk    (second_clock)
            );

            always @(posedge first_clock) begin
                product_low_q <= product;
                upper_q <= {source2[127:64], source1[127:64]};
            end

            always @(posedge second_clock) begin
                product_high_q <= product;
            end

            assign products = {product_high_q, product_low_q};
            assign sum_valid = stage_valid[2];
            assign accumulate_valid = stage_valid[3];
        end
    endgenerate

    // Sum the four products of each word from their eight rows
    wire [71:0] product_sum;

    genvar word;

    generate
        for (word = 0; word < 4; word = word + 1) begin : sums
            wire [143:0] rows = products[144*word +: 144];
            wire [17:0]  sum1;
            wire [17:0]  carry1;
            wire [17:0]  sum2;
            wire [17:0]  carry2;
            wire [17:0]  sum3;
            wire [17:0]  carry3;
            wire [17:0]  sum4;
            wire [17:0]  carry4;
            wire [17:0]  sum5;
            wire [17:0]  carry5;
            wire [17:0]  sum6;
            wire [17:0]  carry6;

            lane_carry_save u_level1_low (.x(rows[17:0]), .y(rows[35:18]), .z(rows[53:36]), .sum(sum1), .carry(carry1));
            lane_carry_save u_level1_high (.x(rows[71:54]), .y(rows[89:72]), .z(rows[107:90]), .sum(sum2), .carry(carry2));
            lane_carry_save u_level2_low (.x(sum1), .y(carry1), .z(sum2), .sum(sum3), .carry(carry3));
            lane_carry_save u_level2_high (.x(carry2), .y(rows[125:108]), .z(rows[143:126]), .sum(sum4), .carry(carry4));
            lane_carry_save u_level3 (.x(sum3), .y(carry3), .z(sum4), .sum(sum5), .carry(carry5));
            lane_carry_save u_level4 (.x(sum5), .y(carry5), .z(carry4), .sum(sum6), .carry(carry6));

            assign product_sum[18*word +: 18] = sum6 + carry6;
        end
    endgenerate

    wire         sum_clock;
    reg  [71:0]  product_sum_q;
    reg  [127:0] addend_q;
    reg          sum_narrow_q;

    clock_gate u_sum_gate (
        .clk     (clk),
        .en      (sum_valid),
        .test_en (scan_en),
        .gclk    (sum_clock)
    );

    always @(posedge sum_clock) begin
        product_sum_q <= product_sum;
        addend_q <= accumulator_q;
        sum_narrow_q <= narrow_q;
    end

    // Accumulate, or add the rounding constant for NARROW
    wire [67:0]  upper_sum;
    wire [63:0]  accumulator_low;
    wire [127:0] dot_result;
    wire [63:0]  narrow_result;

    generate
        for (word = 0; word < 4; word = word + 1) begin : accumulators
            wire [31:0] accumulator = addend_q[32*word +: 32];
            wire [17:0] sum = product_sum_q[18*word +: 18];
            wire [32:0] increment = sum_narrow_q ? 33'h0_0000_8000 : {{15{sum[17]}}, sum};
            wire [32:0] word_total = {accumulator[31], accumulator} + increment;

            assign upper_sum[17*word +: 17] = word_total[32:16];
            assign accumulator_low[16*word +: 16] = accumulator[15:0];
            assign dot_result[32*word +: 32] = word_total[31:0];
        end
    endgenerate

    lane_narrow u_narrow (
        .upper_sum       (upper_sum),
        .accumulator_low (accumulator_low),
        .result          (narrow_result)
    );

    // Load the MAC result register
    wire result_clock;

    clock_gate u_result_gate (
        .clk     (clk),
        .en      (accumulate_valid),
        .test_en (scan_en),
        .gclk    (result_clock)
    );

    always @(posedge result_clock) begin
        result_q <= sum_narrow_q ? {64'h0, narrow_result} : dot_result;
    end

endmodule

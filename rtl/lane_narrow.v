// Accumulator narrowing

module lane_narrow (
    input  wire [67:0]  upper_sum,
    input  wire [63:0]  accumulator_low,
    output wire [63:0]  result
);

    wire [3:0] sum_bit16;
    wire [3:0] round_bit;

    genvar element;

    generate
        for (element = 0; element < 4; element = element + 1) begin : elements
            assign sum_bit16[element] = upper_sum[17*element];
        end
    endgenerate

    lane_round u_round (
        .accumulator_low (accumulator_low),
        .sum_bit16       (sum_bit16),
        .result_bit0     (round_bit)
    );

    // Saturate to 16 bits
    generate
        for (element = 0; element < 4; element = element + 1) begin : saturate
            wire [16:1] shifted = upper_sum[17*element+1 +: 16];
            wire        overflow = shifted[16] ^ shifted[15];
            wire [15:0] limit = shifted[16] ? 16'h8000 : 16'h7fff;
            assign result[16*element +: 16] = overflow ? limit : {shifted[15:1], round_bit[element]};
        end
    endgenerate

endmodule

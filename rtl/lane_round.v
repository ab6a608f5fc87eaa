// Narrowing round bit

// Kept as its own module so that the half-to-even change can be made in
// metal. It rounds half up here, and the accumulator's low bits are wired in
// for the exact-half test that the change adds.
(* keep_hierarchy *)
module lane_round (
    input  wire [63:0] accumulator_low,
    input  wire [3:0]  sum_bit16,
    output wire [3:0]  result_bit0
);

    assign result_bit0 = sum_bit16;

endmodule

// Dot-product second pass check

// With 8 multipliers the top holds a MAC bundle in the cycle after a MAC
// issue, so no MAC enters cycle 5 while another is in cycle 6. Only then can
// the narrow_q term of lane_dot's second_pass select change a DOT result, so
// no output can show that term, and this check stops the run instead. It is
// bound from here because sign-off's bench may not reach inside the design.
module lane_dot_pass_check (
  input wire clk,
  input wire [3:0] stage_valid
);

  `include "vpu_config.vh"

  always @(posedge clk) begin
    if (MULTS_PER_LANE == 8 && stage_valid[0] === 1'b1 && stage_valid[1] === 1'b1) begin
      $error("a MAC operation entered cycle 5 during the second pass of the one before it");
    end
  end

endmodule

bind lane_dot lane_dot_pass_check u_pass_check (
  .clk(clk),
  .stage_valid(stage_valid)
);

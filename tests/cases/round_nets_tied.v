// Lane netlist fragment with the rounding inputs tied off, a deliberately bad
// input for scripts/check_round_nets.py: synthesis removed the accumulator's
// low bits and left constants at the kept module

module lane_round(accumulator_low, sum_bit16, result_bit0);
  input [63:0] accumulator_low;
  input [3:0] sum_bit16;
  output [3:0] result_bit0;
endmodule

module lane_dot(clk, word_total, result);
  input clk;
  input [67:0] word_total;
  output [3:0] result;
  lane_round \u_narrow.u_round  (
    .accumulator_low(64'h0000000000000000),
    .result_bit0(result),
    .sum_bit16({ word_total[67] , word_total[50] , word_total[33] , word_total[16]  })
  );
endmodule

// Lane immediate check

// The issue stage keeps iss_imm from one issue to the next, but nothing may
// rely on that hold: a lane must take the immediate only from the cycle in
// which iss_op_valid is 1. This check follows iss_imm from those cycles to
// the ALU's decode (cycle 4) and stops the run when the ALU decodes another
// value. It is bound from here because sign-off's bench may not reach inside
// the design.
module lane_immediate_check (
  input wire clk,
  input wire reset_n,
  input wire iss_op_valid,
  input wire [6:0] iss_imm,
  input wire alu_decode,
  input wire [6:0] immediate
);

  reg armed = 1'b0;
  reg [1:2] issued_q;
  reg [6:0] issued_imm_q [1:2];

  // Follow the qualified immediate to cycle 4
  always @(posedge clk) begin
    issued_q[1] <= iss_op_valid;
    issued_imm_q[1] <= iss_imm;
    issued_q[2] <= issued_q[1];
    issued_imm_q[2] <= issued_imm_q[1];
  end

  // Start checking once the lane has been in reset
  always @(posedge clk) begin
    if (reset_n === 1'b0)
      armed <= 1'b1;
  end

  // Compare at the decode of every ALU operation
  always @(posedge clk) begin
    if (armed && reset_n === 1'b1 && alu_decode === 1'b1) begin
      if (issued_q[2] !== 1'b1)
        $error("the ALU decodes an operation with no iss_op_valid two cycles before");
      else if (immediate !== issued_imm_q[2])
        $error("the ALU decodes immediate %h, but iss_imm was %h with iss_op_valid", immediate, issued_imm_q[2]);
    end
  end

endmodule

bind lane_control lane_immediate_check u_immediate_check (
  .clk(clk),
  .reset_n(reset_n),
  .iss_op_valid(iss_op_valid),
  .iss_imm(iss_imm[6:0]),
  .alu_decode(alu_valid_q[0]),
  .immediate(immediate_q)
);

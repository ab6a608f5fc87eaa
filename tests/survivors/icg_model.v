// ASAP7 clock gate model

// The kit's model is made of primitives that Verilator does not take.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input wire CLK,
  input wire ENA,
  input wire SE
);

  reg enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

// Behavioural models of the standard cells in the clock switch, for formal proofs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A || B;

endmodule

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module NAND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !(A && B);

endmodule

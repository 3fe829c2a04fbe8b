// Integrated clock gate of the kit, which read_liberty leaves out.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

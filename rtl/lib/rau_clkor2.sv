// OR of two gated clocks, the output stage of the glitch-free mux.
module rau_clkor2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  OR2x2_ASAP7_75t_R u_or (
    .A (clk0),
    .B (clk1),
    .Y (clk_out)
  );

endmodule

// Clock multiplexer built from NAND gates, select high picks clk1.
module rau_clkmux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;
  logic path0_n;
  logic path1_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  NAND2x2_ASAP7_75t_R u_nand0 (
    .A (clk0),
    .B (sel_n),
    .Y (path0_n)
  );

  NAND2x2_ASAP7_75t_R u_nand1 (
    .A (clk1),
    .B (sel),
    .Y (path1_n)
  );

  NAND2x2_ASAP7_75t_R u_nand_out (
    .A (path0_n),
    .B (path1_n),
    .Y (clk_out)
  );

endmodule

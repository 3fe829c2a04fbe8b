// Glitch-free switch between the two core clock sources.
module rau_clk_switch (
  input  logic cclk_a,
  input  logic cclk_b,
  input  logic select,       // 0 picks cclk_a, 1 picks cclk_b
  input  logic power_rst_n,  // power-up reset, a cclk_a register
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out,
  output logic enable_a,
  output logic enable_b
);

  logic power_rst_a_n;
  logic power_rst_b_n;
  logic request_a;
  logic request_b;
  logic gated_a;
  logic gated_b;

  // POWER-UP RESET PER SOURCE
  rau_rst_sync u_power_rst_a (
    .clk       (cclk_a),
    .rst_in_n  (power_rst_n),
    .test_mode (test_mode),
    .rst_out_n (power_rst_a_n)
  );

  rau_rst_sync u_power_rst_b (
    .clk       (cclk_b),
    .rst_in_n  (power_rst_n),
    .test_mode (test_mode),
    .rst_out_n (power_rst_b_n)
  );

  // ENABLE SYNCHRONIZERS
  // Each side may start only after the other side's enable has fallen in the
  // other clock's domain, so both gates are never open together.
  assign request_a = !select && !enable_b;
  assign request_b = select && !enable_a;

  rau_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_a (
    .clk   (cclk_a),
    .rst_n (power_rst_a_n),
    .d     (request_a),
    .q     (enable_a)
  );

  rau_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync_b (
    .clk   (cclk_b),
    .rst_n (power_rst_b_n),
    .d     (request_b),
    .q     (enable_b)
  );

  // GATES AND OUTPUT
  // The gate latch is open while its clock is low, so a source stops and
  // starts only in its low phase and every pulse keeps its full width.
  rau_icg u_gate_a (
    .clk     (cclk_a),
    .en      (enable_a),
    .test_en (scan_en),
    .gclk    (gated_a)
  );

  rau_icg u_gate_b (
    .clk     (cclk_b),
    .en      (enable_b),
    .test_en (scan_en),
    .gclk    (gated_b)
  );

  rau_clkor2 u_or (
    .clk0    (gated_a),
    .clk1    (gated_b),
    .clk_out (clk_out)
  );

endmodule

// Clock selection, test multiplexers and reset synchronizers of the unit.
module rau_clocks (
  input  logic       cclk_a,
  input  logic       cclk_b,
  input  logic [7:0] lclk,
  input  logic       rclk,
  input  logic       tclk,
  input  logic       crst_n,
  input  logic [7:0] lrst_n,
  input  logic       rrst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rate_mode,    // core domain, from the RATE register
  output logic       core_clk,
  output logic [7:0] lane_clk,
  output logic       reg_clk,
  output logic       core_rst_n,
  output logic       port_rst_n,        // same reset, only for the hp_ready and eg_valid gates
  output logic [7:0] lane_rst_n,
  output logic       reg_rst_n,
  output logic       core_power_rst_n,  // power-up reset in the core domain
  output logic [1:0] clock_status  // [0] cclk_a selected, [1] cclk_b selected
);

  logic power_rst_n;
  logic switch_clk;
  logic enable_a;
  logic enable_b;
  logic select_q;  // rate that the switch is steering to

  // CORE CLOCK
  // Only a reset of both the core and the register port counts as power-up,
  // so a core reset alone keeps the selected rate.
  assign power_rst_n = crst_n || rrst_n;

  // RATE SELECT
  // A new rate reaches the switch only once CLKSTAT shows the rate before
  // it, because a select reversed in the middle of a switch can reopen one
  // gate while the other source's enable is still in its synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_power_rst_n)
      select_q <= 1'b0;
    else if (clock_status == {select_q, !select_q})
      select_q <= rate_mode;
  end

  rau_clk_switch u_switch (
    .cclk_a      (cclk_a),
    .cclk_b      (cclk_b),
    .select      (select_q),
    .power_rst_n (power_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (switch_clk),
    .enable_a    (enable_a),
    .enable_b    (enable_b)
  );

  rau_clkmux2 u_core_test_mux (
    .clk0    (switch_clk),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  // LANE AND REGISTER CLOCKS
  for (genvar p = 0; p < 8; p++) begin : g_lane
    rau_clkmux2 u_lane_test_mux (
      .clk0    (lclk[p]),
      .clk1    (tclk),
      .sel     (test_mode),
      .clk_out (lane_clk[p])
    );

    rau_rst_sync u_lane_rst (
      .clk       (lane_clk[p]),
      .rst_in_n  (lrst_n[p]),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n[p])
    );
  end

  rau_clkmux2 u_reg_test_mux (
    .clk0    (rclk),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (reg_clk)
  );

  // RESET SYNCHRONIZERS
  rau_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (crst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // A second synchronizer of the core reset sits beside the hairpin and
  // egress pins and drives only their valid and ready gates, so those output
  // paths do not wait for the core reset tree. The two may release one cycle
  // apart, which is safe because the gated flops are themselves in reset.
  rau_rst_sync u_port_rst (
    .clk       (core_clk),
    .rst_in_n  (crst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  rau_rst_sync u_power_rst (
    .clk       (core_clk),
    .rst_in_n  (power_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_power_rst_n)
  );

  rau_rst_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_in_n  (rrst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // SELECTION STATUS
  rau_sync2 u_status_a (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (enable_a),
    .q     (clock_status[0])
  );

  rau_sync2 u_status_b (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (enable_b),
    .q     (clock_status[1])
  );

endmodule

// Clock selection, test multiplexers and reset synchronizers of the unit.
module rau_clocks #(
  parameter int OVERLAP_EDGES = 72  // cclk_a edges of overlap that make a power-up
) (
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

  logic                   crst_a_n;     // crst_n on cclk_a
  logic                   rrst_a_n;
  logic [OVERLAP_EDGES-1:0] overlap;     // both resets seen low, one bit per cclk_a edge
  logic                   power_rst_n;
  logic                   power_clk;    // cclk_a, or tclk in test mode
  logic                   core_rst_in_n;
  logic                   switch_clk;
  logic                   enable_a;
  logic                   enable_b;
  logic                   select_q;     // rate that the switch is steering to

  // POWER-UP RESET
  // Only an overlap of the core and register resets for OVERLAP_EDGES cycles
  // of cclk_a, which runs through every power-up, counts as power-up, so a
  // core reset that meets a register reset keeps the selected rate. The
  // decision is a register, so the switch and the rate select never see a
  // runt where the two resets hand over. The detector's clock passes a test
  // mux as every other tree's does, so that its flops take tclk and join a
  // scan chain in test mode; test mode holds every reset that the decision
  // drives inactive, so shifting through it resets nothing.
  rau_clkmux2 u_power_test_mux (
    .clk0    (cclk_a),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (power_clk)
  );

  rau_sync2 u_power_core (
    .clk   (power_clk),
    .rst_n (1'b1),
    .d     (crst_n),
    .q     (crst_a_n)
  );

  rau_sync2 u_power_reg (
    .clk   (power_clk),
    .rst_n (1'b1),
    .d     (rrst_n),
    .q     (rrst_a_n)
  );

  // A shift register rather than a counter needs no reset of its own and
  // settles from any start state, unknown ones included.
  always_ff @(posedge power_clk) begin
    overlap     <= {overlap[OVERLAP_EDGES-2:0], !crst_a_n && !rrst_a_n};
    power_rst_n <= !(&overlap);
  end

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

  // CORE CLOCK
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
  // A power-up decided after crst_n has risen still holds the core in reset,
  // so the clock changeover never reaches a running flop.
  assign core_rst_in_n = crst_n && power_rst_n;

  rau_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // A second synchronizer of the core reset sits beside the hairpin and
  // egress pins and drives only their valid and ready gates, so those output
  // paths do not wait for the core reset tree. The two may release one cycle
  // apart, which is safe because the gated flops are themselves in reset.
  rau_rst_sync u_port_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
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

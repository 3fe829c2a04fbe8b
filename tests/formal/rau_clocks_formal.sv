// Formal harness of the core clock switch, its CLKSTAT synchronizers and its power-up reset.
module rau_clocks_formal #(
  parameter int HALF_MIN_A = 2,
  parameter int HALF_MAX_A = 4,
  parameter int HALF_MIN_B = 3,
  parameter int HALF_MAX_B = 6,
  parameter int POWER_EDGES = 3,
  parameter int WINDOW = 8,            // longest cclk_a period
  parameter int OVERLAP_EDGES = 72,    // the unit's own value, smaller in the detect task
  parameter int LEAVE_EDGES = 4,
  parameter int START_EDGES = 4,
  parameter int STATUS_EDGES = 5
) (
  (* gclk *) input logic tick,
  input  logic toggle_a,
  input  logic toggle_b,
  input  logic crst_n,
  input  logic rrst_n,
  input  logic rate_mode
);

  localparam int PULSE_MIN   = (HALF_MIN_A < HALF_MIN_B) ? HALF_MIN_A : HALF_MIN_B;
  localparam int SHORT_EDGES = OVERLAP_EDGES;
  localparam int TAKE_EDGES  = OVERLAP_EDGES + 3;

  // SOURCE CLOCKS
  // Each source keeps a level for HALF_MIN to HALF_MAX ticks, chosen afresh
  // for every phase, so the two sources drift through every relation.
  logic       cclk_a;
  logic       cclk_b;
  logic [3:0] held_a;  // ticks cclk_a has kept its level
  logic [3:0] held_b;

  wire flip_a = (held_a >= HALF_MAX_A) || (held_a >= HALF_MIN_A && toggle_a);
  wire flip_b = (held_b >= HALF_MAX_B) || (held_b >= HALF_MIN_B && toggle_b);

  always_ff @(posedge tick) begin
    cclk_a <= cclk_a ^ flip_a;
    cclk_b <= cclk_b ^ flip_b;
    held_a <= flip_a ? 4'd1 : held_a + 4'd1;
    held_b <= flip_b ? 4'd1 : held_b + 4'd1;
  end

  logic first_tick = 1'b1;

  always_ff @(posedge tick) begin
    first_tick <= 1'b0;
  end

  always_comb begin
    if (first_tick) begin
      assume (held_a >= 1 && held_a <= HALF_MAX_A);
      assume (held_b >= 1 && held_b <= HALF_MAX_B);
    end
  end

  // POWER-UP
  // At power-up both resets stay low until the switch has seen its power-up
  // reset for at least POWER_EDGES rising edges of each source. After it
  // either reset may be asserted at any time, and the two may overlap.
  wire        power_rst_n = u_clocks.power_rst_n;
  wire        both_low    = !crst_n && !rrst_n;
  wire        rise_a      = flip_a && !cclk_a;
  wire        rise_b      = flip_b && !cclk_b;
  logic [1:0] edges_a = '0;           // edges with the power-up reset decided
  logic [1:0] edges_b = '0;
  logic       powered = 1'b0;

  always_ff @(posedge tick) begin
    if (rise_a && !power_rst_n && edges_a != 2'd3)
      edges_a <= edges_a + 2'd1;
    if (rise_b && !power_rst_n && edges_b != 2'd3)
      edges_b <= edges_b + 2'd1;
    if (crst_n || rrst_n)
      powered <= 1'b1;
  end

  always_comb begin
    if (!powered && (edges_a < POWER_EDGES || edges_b < POWER_EDGES))
      assume (both_low);
  end

`ifdef DETECT
  // Each reset keeps a level for more than two WINDOW, so that the detector
  // sees every level, and the detector's synchronizers settle within WINDOW
  // ticks of a change at the pins, which their path constraints bound.
  logic [4:0] crst_ticks = '0;  // ticks crst_n has kept its level
  logic [4:0] rrst_ticks = '0;
  logic       crst_last;
  logic       rrst_last;

  always_ff @(posedge tick) begin
    crst_last  <= crst_n;
    rrst_last  <= rrst_n;
    crst_ticks <= (crst_n != crst_last) ? 5'd1 : (crst_ticks == 5'h1f) ? crst_ticks : crst_ticks + 5'd1;
    rrst_ticks <= (rrst_n != rrst_last) ? 5'd1 : (rrst_ticks == 5'h1f) ? rrst_ticks : rrst_ticks + 5'd1;
  end

  always_comb begin
    if (!first_tick && crst_n != crst_last)
      assume (crst_ticks > 2 * WINDOW);
    if (!first_tick && rrst_n != rrst_last)
      assume (rrst_ticks > 2 * WINDOW);
    if (u_clocks.u_power_core.d_age > WINDOW)
      assume (u_clocks.u_power_core.resolved == u_clocks.u_power_core.d);
    if (u_clocks.u_power_reg.d_age > WINDOW)
      assume (u_clocks.u_power_reg.resolved == u_clocks.u_power_reg.d);
  end
`endif

  // DESIGN
  logic       core_clk;
  logic [1:0] clock_status;

  rau_clocks #(
    .OVERLAP_EDGES (OVERLAP_EDGES)
  ) u_clocks (
    .cclk_a           (cclk_a),
    .cclk_b           (cclk_b),
    .lclk             (8'd0),
    .rclk             (1'b0),
    .tclk             (1'b0),
    .crst_n           (crst_n),
    .lrst_n           (8'hff),
    .rrst_n           (rrst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .rate_mode        (rate_mode),
    .core_clk         (core_clk),
    .lane_clk         (),
    .reg_clk          (),
    .core_rst_n       (),
    .port_rst_n       (),
    .lane_rst_n       (),
    .reg_rst_n        (),
    .core_power_rst_n (),
    .clock_status     (clock_status)
  );

  wire enable_a = u_clocks.u_switch.enable_a;
  wire enable_b = u_clocks.u_switch.enable_b;
  wire gated_a  = u_clocks.u_switch.gated_a;
  wire gated_b  = u_clocks.u_switch.gated_b;

  // HISTORY
  logic       gated_a_last;
  logic       gated_b_last;
  logic       core_clk_last;
  logic [4:0] pulse_ticks;             // ticks core_clk has kept its level
  logic       pulse_checked = 1'b0;  // the level began after power-up
  logic       select_last;

  always_ff @(posedge tick) begin
    gated_a_last  <= gated_a;
    gated_b_last  <= gated_b;
    core_clk_last <= core_clk;
    select_last   <= rate_mode;

    if (core_clk != core_clk_last) begin
      pulse_ticks   <= 5'd1;
      pulse_checked <= powered;
    end else if (pulse_ticks != 5'h1f) begin
      pulse_ticks <= pulse_ticks + 5'd1;
    end
  end

  // RATE CHANGES
  // Software writes RATE only once CLKSTAT shows the previous selection.
`ifndef SELECT_FREE
  always_comb begin
    if (powered && rate_mode != select_last)
      assume (clock_status == {select_last, !select_last});
  end
`endif

  // POWER-UP DETECTION
  // After the power-up reset has ended, no overlap shorter than SHORT_EDGES
  // brings it back. The detect task proves this, with a fixed cclk_a period
  // and a shorter detector than the unit's, since the proof at 72 edges had
  // not ended after 40 minutes. The switch tasks take it as given.
  logic released = 1'b0;

  always_ff @(posedge tick) begin
    if (powered && power_rst_n)
      released <= 1'b1;
  end

`ifdef DETECT
  // The detector sees overlaps per cclk_a edge, so they are tracked per edge
  // too, latest edge at bit 0. An edge counts towards an overlap while both
  // resets are low and for WINDOW ticks after. It counts as settled once
  // both have been low for WINDOW ticks. A power-up lasts for TAKE_EDGES
  // settled edges, so that it leaves nothing of the detector's start state
  // behind, and later overlaps last fewer than SHORT_EDGES edges. Both low
  // for TAKE_EDGES settled edges always make a power-up, seen while both
  // are still low.
  logic [3:0]             apart_ticks = '0;  // ticks since both resets were low
  logic [3:0]             low_ticks = '0;    // ticks with both resets low
  logic [SHORT_EDGES-1:0] overlap_seen = '0;
  logic [TAKE_EDGES-1:0]  low_seen = '0;
  logic                   separated = 1'b0;  // an edge without overlap after power-up

  // The power-up's own overlap is still in overlap_seen when the power-up
  // reset ends, so the bound on later overlaps starts at the first edge
  // without one; bounding it from the release would leave no trace in which
  // a reset that ends at once, as an OR of the two resets does, meets a
  // later overlap.
  wire overlap_edge = both_low || apart_ticks <= WINDOW;

  always_ff @(posedge tick) begin
    if (both_low)
      apart_ticks <= '0;
    else if (apart_ticks != 4'hf)
      apart_ticks <= apart_ticks + 4'd1;

    if (!both_low)
      low_ticks <= '0;
    else if (low_ticks != 4'hf)
      low_ticks <= low_ticks + 4'd1;

    if (rise_a) begin
      overlap_seen <= {overlap_seen[SHORT_EDGES-2:0], overlap_edge};
      if (powered && !overlap_edge)
        separated <= 1'b1;
      low_seen     <= {low_seen[TAKE_EDGES-2:0], both_low && low_ticks >= WINDOW};
    end
  end

  always_comb begin
    if (!powered && !(&low_seen))
      assume (both_low);
    if (separated)
      assume (!(&overlap_seen));
    if (released)
      power_up_once : assert (power_rst_n);
    if (&low_seen && both_low)
      power_up_taken : assert (!power_rst_n);
  end
`else
  always_comb begin
    if (released)
      assume (power_rst_n);
  end
`endif

  // SAFETY
`ifndef DETECT
  always_comb begin
    if (powered) begin
      enables_exclusive : assert (!(enable_a && enable_b));
      gates_exclusive   : assert (!(gated_a && gated_b));
      gates_apart       : assert (!(gated_a && gated_b_last) && !(gated_b && gated_a_last));
    end
    if (pulse_checked && core_clk != core_clk_last)
      pulse_width : assert (pulse_ticks >= PULSE_MIN);
  end
`endif

  // REACH
  logic ran_a = 1'b0;  // cclk_a reached core_clk after power-up
  logic ran_b = 1'b0;

  always_ff @(posedge tick) begin
    if (powered && gated_a)
      ran_a <= 1'b1;
    if (powered && gated_b)
      ran_b <= 1'b1;
  end

  always_comb begin
    switch_to_b    : cover (ran_a && gated_b);
    switch_to_a    : cover (ran_b && gated_a);
    status_shows_b : cover (ran_b && clock_status == 2'b10);
  end

  // PROGRESS AND CLKSTAT
  // These need every first stage to settle within the crossing's max delay.
`ifdef SYNC_WINDOW
  logic [2:0] leave_a;       // cclk_a edges since rate_mode last changed
  logic [2:0] leave_b;
  logic [2:0] start_a;       // cclk_a edges since enable_b was last high
  logic [2:0] start_b;
  logic [2:0] status_edges;  // core_clk edges with the selection settled and the core out of reset
  logic [2:0] follow_edges;  // core_clk edges with RATE held and CLKSTAT showing the select
  logic       select_switch_last;

  wire rise_core   = core_clk && !core_clk_last;
  // The switch steers to the rate register's value once CLKSTAT shows the
  // previous selection, so the switch's own progress counts from its select.
  wire select      = u_clocks.select_q;
  wire select_held = released && (select == select_switch_last);
  wire settled     = select_held && (enable_a == !select) && (enable_b == select);
  wire rate_held   = released && u_clocks.core_power_rst_n && (rate_mode == select_last);

  always_ff @(posedge tick) begin
    if (!select_held)
      leave_a <= '0;
    else if (rise_a && leave_a != 3'd7)
      leave_a <= leave_a + 3'd1;

    if (!select_held)
      leave_b <= '0;
    else if (rise_b && leave_b != 3'd7)
      leave_b <= leave_b + 3'd1;

    if (!select_held || enable_b)
      start_a <= '0;
    else if (rise_a && start_a != 3'd7)
      start_a <= start_a + 3'd1;

    if (!select_held || enable_a)
      start_b <= '0;
    else if (rise_b && start_b != 3'd7)
      start_b <= start_b + 3'd1;

    if (!settled || !u_clocks.core_rst_n)
      status_edges <= '0;
    else if (rise_core && status_edges != 3'd7)
      status_edges <= status_edges + 3'd1;

    if (!rate_held || clock_status != {select, !select})
      follow_edges <= '0;
    else if (rise_core && follow_edges != 3'd7)
      follow_edges <= follow_edges + 3'd1;

    select_switch_last <= select;
  end

  always_comb begin
    if (powered)
      status_exclusive : assert (clock_status != 2'b11);
    if (select_held && select && leave_a >= LEAVE_EDGES)
      leave_a_done : assert (!enable_a);
    if (select_held && !select && leave_b >= LEAVE_EDGES)
      leave_b_done : assert (!enable_b);
    if (select_held && !select && start_a >= START_EDGES)
      start_a_done : assert (enable_a);
    if (select_held && select && start_b >= START_EDGES)
      start_b_done : assert (enable_b);
    if (settled && status_edges >= STATUS_EDGES)
      status_done : assert (clock_status == {select, !select});
    if (rate_held && follow_edges >= 2)
      select_follows : assert (select == rate_mode);
  end

`endif

endmodule

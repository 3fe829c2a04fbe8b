module rau_tb_clock_probe (
  input logic core_clk,
  input logic enable_a,
  input logic enable_b,
  input logic rate_mode,
  input logic power_rst_n
);

  import rau_tb_pkg::*;

  localparam int PULSE_LIMIT_PS = 470;

  realtime core_edge = -1.0;
  logic    old_open;
  logic    new_open;

  initial begin
    probe_bound = 1;
  end

  // POWER-UP DECISION
  always @(power_rst_n) begin
    power_decision = power_rst_n;
  end

  // PULSE WIDTH
  always @(core_clk) begin
    int phase_ps;
    string phase;
    phase_ps = int'(($realtime - core_edge) * 1000.0);
    phase = (core_clk === 1'b1) ? "low" : "high";
    if (clock_watch && core_clk !== 1'b0 && core_clk !== 1'b1) begin
      fail("core clock unknown");
    end else if (clock_watch && core_edge >= 0.0) begin
      if (core_clk === 1'b1) begin
        shortest_low_ps = (phase_ps < shortest_low_ps) ? phase_ps : shortest_low_ps;
      end else begin
        shortest_high_ps = (phase_ps < shortest_high_ps) ? phase_ps : shortest_high_ps;
      end
      if (phase_ps < PULSE_LIMIT_PS) begin
        fail($sformatf("core clock %s phase of %0d ps, limit %0d ps", phase, phase_ps, PULSE_LIMIT_PS));
      end
    end
    core_edge = $realtime;
  end

  // SOURCE GATES
  // An enable stands for its gate, which latches it in the low phase of its own clock.
  always @(posedge (enable_a && enable_b)) begin
    if (clock_watch) begin
      fail("both source gates of the core clock enabled");
    end
  end

  always @(rate_mode) begin
    if (clock_watch) begin
      rate_landed.push_back($realtime);
    end
  end

  always @(enable_a or enable_b) begin
    if (clock_watch) begin
      enable_changed.push_back($realtime);
    end
  end

  // FORCED REVERSAL
  always begin
    wait (reverse_armed);
    @(rate_mode);
    #(reverse_delay);
    old_open = rate_mode ? enable_a : enable_b;
    new_open = rate_mode ? enable_b : enable_a;
    window_count[old_open ? (new_open ? 3 : 0) : (new_open ? 2 : 1)]++;
    if (rate_mode) begin
      force rau_clocks.rate_mode = 1'b0;
    end else begin
      force rau_clocks.rate_mode = 1'b1;
    end
    reverse_armed = 0;
    reverse_held = 1;
    wait (!reverse_held);
    release rau_clocks.rate_mode;
  end

endmodule

// The unit's core clock and the switch's enables are not ports, so the RTL runs bind the probe
// into the clock block. The bench itself stays black-box, as the netlist runs need it.
bind rau_clocks rau_tb_clock_probe u_probe (
  .core_clk    (core_clk),
  .enable_a    (enable_a),
  .enable_b    (enable_b),
  .rate_mode   (rate_mode),
  .power_rst_n (power_rst_n)
);

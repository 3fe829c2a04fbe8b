// Rate switches of the extracted core clock network, both directions, with SDF delays.
`timescale 1ps/1fs

module switch_tb;

  localparam realtime PERIOD_A = 941.18;
  localparam realtime PERIOD_B = 1333.33;
  localparam realtime PHASE_B = 211.7;
  localparam realtime RESET_PS = 70000.0;
  localparam realtime STEADY_PS = 20000.0;
  localparam realtime SETTLE_PS = 3000.0;
  localparam realtime TIMEOUT_PS = 200000.0;

  logic cclk_a = 1'b0;
  logic cclk_b = 1'b0;
  logic tclk = 1'b0;
  logic crst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rate_select = 1'b0;   // RATE register output, driven here
  logic gate_enable = 1'b1;   // functional clock gates held open
  wire  gate_a_enable;
  wire  gate_b_enable;

  int   window = -1;
  int   windows = 0;
  int   overlaps = 0;
  int   errors = 0;
  event report;

  string sdf_file;

  switch_cone dut (.*);

  // SOURCES
  always #(PERIOD_A / 2.0) cclk_a = !cclk_a;

  initial begin
    #(PHASE_B);
    forever #(PERIOD_B / 2.0) cclk_b = !cclk_b;
  end

  // Both gates open together is the fault that the switch exists to prevent.
  always @(gate_a_enable or gate_b_enable or window) begin
    if (window >= 0 && gate_a_enable === 1'b1 && gate_b_enable === 1'b1) begin
      overlaps++;
    end
  end

  // WINDOWS
  task automatic open_window(string kind, string label);
    window = windows;
    windows++;
    $display("WINDOW %0d %s %s %.3f", window, kind, label, $realtime);
  endtask

  task automatic switch_to(logic select, realtime offset);
    realtime started;
    #(STEADY_PS + offset);
    open_window("switch", select ? "a_to_b" : "b_to_a");
    rate_select = select;
    started = $realtime;
    while ((select ? gate_b_enable : gate_a_enable) !== 1'b1 && $realtime - started < TIMEOUT_PS) begin
      #(PERIOD_A / 4.0);
    end
    if ((select ? gate_b_enable : gate_a_enable) !== 1'b1) begin
      $display("ERROR the %s gate did not open within %.0f ps", select ? "cclk_b" : "cclk_a", TIMEOUT_PS);
      errors++;
    end else begin
      $display("SWITCHED %s in %.3f ps", select ? "a_to_b" : "b_to_a", $realtime - started);
    end
    #(4.0 * (select ? PERIOD_B : PERIOD_A) + SETTLE_PS);
    open_window("steady", select ? "cclk_b" : "cclk_a");
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR no +sdf file");
      $finish;
    end
    // A run without delays checks the testbench and the planted case alone.
    if (sdf_file != "none") begin
      $sdf_annotate(sdf_file, dut);
    end

    // Power-up reset of both the core and the register port selects cclk_a.
    #(RESET_PS);
    crst_n = 1'b1;
    rrst_n = 1'b1;
    #(SETTLE_PS);
    if (gate_a_enable !== 1'b1 || gate_b_enable !== 1'b0) begin
      $display("ERROR enables %b %b after power-up, expected 1 0", gate_a_enable, gate_b_enable);
      errors++;
    end
    open_window("steady", "cclk_a");

    // The select moves at a different phase of both sources each time.
    switch_to(1'b1, 0.0);
    switch_to(1'b0, 173.3);
    switch_to(1'b1, 389.9);
    switch_to(1'b0, 617.1);

    #(STEADY_PS);
    window = -1;
    $display("OVERLAPS %0d", overlaps);
    $display("ERRORS %0d", errors);
    ->report;
    #1;
    $display("DONE");
    $finish;
  end

endmodule

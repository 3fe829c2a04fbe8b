module rau_tb;

  import rau_model_pkg::*;
  import rau_tb_pkg::*;

  // CLOCKS
  realtime period_a = 0.94118;
  realtime period_b = 1.33334;
  realtime period_r = 10.0;
  realtime lane_half = 0.60241;

  logic       cclk_a = 1'b0;
  logic       cclk_b = 1'b0;
  logic       rclk = 1'b0;
  logic       tclk = 1'b0;
  logic [7:0] lclk = '0;
  bit         bench_low = 0;       // rate of the bench's own hairpin source and egress sink
  logic       bclk;
  bit         core_stopped = 0;    // cclk_a held low

  assign bclk = bench_low ? cclk_b : cclk_a;

  initial begin
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) begin
      period_a = period;
    end
    forever begin
      #(period_a / 2.0);
      cclk_a = core_stopped ? 1'b0 : ~cclk_a;
    end
  end

  initial begin
    #0.2;
    forever begin
      #(period_b / 2.0);
      cclk_b = ~cclk_b;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(period_r / 2.0);
      rclk = ~rclk;
    end
  end

  // Lanes run at one rate. In the traffic, reset and rate runs their phases are spread over a
  // lane period; the directed runs give them one phase, which halves the simulator's events.
  // +lane_skew overrides either. A stopped lane clock stays low.
  bit [7:0] lane_stopped = '0;

  for (genvar p = 0; p < N_PORT; p++) begin : g_lclk
    initial begin
      int skew;
      string name;
      skew = 0;
      if ($value$plusargs("test=%s", name)) begin
        skew = (name inside {"workload", "latency", "low", "resets", "rateswitch", "ratereverse", "backpressure",
                             "hairpin_rate"});
      end
      void'($value$plusargs("lane_skew=%d", skew));
      #((skew != 0) ? 0.137 * p + 0.05 : 0.05);
      forever begin
        #(lane_half);
        lclk[p] = lane_stopped[p] ? 1'b0 : ~lclk[p];
      end
    end
  end

  longint core_cycles = 0;

  always @(posedge bclk) begin
    core_cycles++;
  end

  // RESETS AND PORTS
  // The resets start high and fall at power-up, so that every asynchronous
  // clear sees its edge from any start state.
  logic         crst_n = 1'b1;
  logic         rrst_n = 1'b1;
  logic [7:0]   lrst_n = '1;

  logic [127:0] fab_data [N_PORT];
  logic [9:0]   fab_sb [N_PORT];
  logic         fab_valid [N_PORT];
  logic [255:0] hp_data;
  logic         hp_sop;
  logic         hp_valid;
  logic         hp_ready;
  logic [511:0] eg_data;
  logic         eg_sop;
  logic         eg_valid;
  logic         eg_ready;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_out;

  // DESIGN
  rau_top dut (
    .cclk_a     (cclk_a),
    .cclk_b     (cclk_b),
    .crst_n     (crst_n),
    .lclk0      (lclk[0]),
    .lclk1      (lclk[1]),
    .lclk2      (lclk[2]),
    .lclk3      (lclk[3]),
    .lclk4      (lclk[4]),
    .lclk5      (lclk[5]),
    .lclk6      (lclk[6]),
    .lclk7      (lclk[7]),
    .lrst0_n    (lrst_n[0]),
    .lrst1_n    (lrst_n[1]),
    .lrst2_n    (lrst_n[2]),
    .lrst3_n    (lrst_n[3]),
    .lrst4_n    (lrst_n[4]),
    .lrst5_n    (lrst_n[5]),
    .lrst6_n    (lrst_n[6]),
    .lrst7_n    (lrst_n[7]),
    .fab0_data  (fab_data[0]),
    .fab0_sb    (fab_sb[0]),
    .fab0_valid (fab_valid[0]),
    .fab1_data  (fab_data[1]),
    .fab1_sb    (fab_sb[1]),
    .fab1_valid (fab_valid[1]),
    .fab2_data  (fab_data[2]),
    .fab2_sb    (fab_sb[2]),
    .fab2_valid (fab_valid[2]),
    .fab3_data  (fab_data[3]),
    .fab3_sb    (fab_sb[3]),
    .fab3_valid (fab_valid[3]),
    .fab4_data  (fab_data[4]),
    .fab4_sb    (fab_sb[4]),
    .fab4_valid (fab_valid[4]),
    .fab5_data  (fab_data[5]),
    .fab5_sb    (fab_sb[5]),
    .fab5_valid (fab_valid[5]),
    .fab6_data  (fab_data[6]),
    .fab6_sb    (fab_sb[6]),
    .fab6_valid (fab_valid[6]),
    .fab7_data  (fab_data[7]),
    .fab7_sb    (fab_sb[7]),
    .fab7_valid (fab_valid[7]),
    .hp_data    (hp_data),
    .hp_sop     (hp_sop),
    .hp_valid   (hp_valid),
    .hp_ready   (hp_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // SOURCES AND SINK
  for (genvar p = 0; p < N_PORT; p++) begin : g_lane
    rau_tb_lane #(
      .LANE (p)
    ) u_lane (
      .lclk  (lclk[p]),
      .data  (fab_data[p]),
      .sb    (fab_sb[p]),
      .valid (fab_valid[p])
    );
  end

  rau_tb_hairpin u_hairpin (
    .clk      (bclk),
    .crst_n   (crst_n),
    .hp_ready (hp_ready),
    .hp_data  (hp_data),
    .hp_sop   (hp_sop),
    .hp_valid (hp_valid)
  );

  rau_tb_egress u_egress (
    .clk      (bclk),
    .crst_n   (crst_n),
    .eg_data  (eg_data),
    .eg_sop   (eg_sop),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready)
  );

  rau_tb_regport u_reg (
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .crst_n    (crst_n),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata)
  );

  // TRAFFIC GENERATOR
  int      next_seq[N_CTX];
  rau_cell epoch_cell[N_CTX];    // first cell after a head became invalid
  int      source_limit[N_SRC];
  bit      source_hold[N_SRC];
  bit      source_stalled[N_SRC];  // gave up waiting for this source's cells
  bit      traffic_on = 0;
  int      traffic_mask = 0;
  int      ctx_first = 0;
  int      ctx_last = N_CTX - 1;
  bit      map_by_source = 0;     // context c only from source c mod 9
  int      window_span = WIN;     // new cells stay this far ahead of the oldest one not yet out
  int      source_next = 0;       // first source of the next visit

  function automatic rau_cell make(int src, int ctx, int seq);
    rau_cell item;
    item = new(next_id, src, ctx, seq);
    next_id++;
    return item;
  endfunction

  function automatic int send(rau_cell item);
    int result;
    item.t_sent = $realtime;
    result = model.arrive(item);
    if (result == OUT_ACCEPT) begin
      outstanding[item.src]++;
    end
    queue_cell(item.src, item);
    return result;
  endfunction

  function automatic rau_cell send_next(int src, int ctx);
    rau_cell item;
    item = make(src, ctx, next_seq[ctx]);
    next_seq[ctx] = (next_seq[ctx] + 1) & 16'hFFFF;
    if (!model.head_valid[ctx]) begin
      epoch_cell[ctx] = item;
    end
    void'(send(item));
    return item;
  endfunction

  // A context takes a new cell when its first cell has left and the new one is inside the window
  // that the slowest possible head allows.
  function automatic bit eligible(int ctx);
    int oldest;
    if (epoch_cell[ctx] != null && !epoch_cell[ctx].released) begin
      return 0;
    end
    epoch_cell[ctx] = null;
    if (!model.head_valid[ctx]) begin
      return 1;
    end
    if (model.holes(ctx) != 0) begin
      return 0;
    end
    oldest = (model.release_queue[ctx].size() != 0) ? model.release_queue[ctx][0].seq : model.head[ctx];
    return ((next_seq[ctx] - oldest) & 16'hFFFF) < window_span;
  endfunction

  function automatic int pick_context(int src);
    int ctx;
    for (int tries = 0; tries < 12; tries++) begin
      ctx = ctx_first + ($urandom() % (ctx_last - ctx_first + 1));
      if (map_by_source) begin
        ctx = ctx - (ctx % N_SRC) + src;
        if (ctx > ctx_last) begin
          ctx -= N_SRC;
        end
        if (ctx < ctx_first) begin
          continue;
        end
      end
      if (eligible(ctx)) begin
        return ctx;
      end
    end
    return -1;
  endfunction

  // Sources are visited round robin from the one after the last source served. A fixed order
  // would give a context held at its window edge almost only to lanes 0 and 1.
  always @(posedge bclk) begin
    int ctx;
    int s;
    if (traffic_on) begin
      for (int i = 0; i < source_count; i++) begin
        s = (source_next + i) % source_count;
        if (traffic_mask[s] && !source_hold[s] && source_queue[s].size() < 2 && outstanding[s] < source_limit[s]) begin
          ctx = pick_context(s);
          if (ctx >= 0) begin
            void'(send_next(s, ctx));
            source_next = (s + 1) % source_count;
          end
        end
      end
    end
  end

  // COMMON TASKS
  int    case_errors;
  string case_name;

  task automatic cycles(int count);
    repeat (count) @(posedge bclk);
  endtask

  task automatic lane_edges(int lane, int count);
    repeat (count) @(posedge lclk[lane]);
  endtask

  // tclk at 100 MHz
  task automatic test_clock_edges(int count);
    repeat (count) begin
      #5.0;
      tclk = 1'b1;
      #5.0;
      tclk = 1'b0;
    end
  endtask

  function automatic int clock_status();
    return bench_low ? 2 : 1;
  endfunction

  task automatic case_begin(string name);
    case_name = name;
    case_errors = errors;
  endtask

  // After a failed case a core reset clears the unit and the model, so that the next case
  // starts clean and gets its own verdict.
  task automatic case_end();
    logic [31:0] timeout;
    $display("CASE %s %s", case_name, (errors == case_errors) ? "PASS" : "FAIL");
    if (errors != case_errors) begin
      timeout = model.hole_timeout;
      stop_traffic();
      core_reset_pulse(64.0, 0);
      lane_edges(0, 10);
      reg_write(REG_HOLE_TIMEOUT, timeout);
    end
  endtask

  task automatic reg_access(bit write, int unsigned address, logic [31:0] data, output logic [31:0] rdata);
    rau_reg_request request;
    request = new(write, address, data);
    reg_queue.push_back(request);
    while (!request.done) begin
      @(posedge rclk);
    end
    rdata = request.rdata;
  endtask

  task automatic reg_read(int unsigned address, output logic [31:0] rdata);
    reg_access(0, address, '0, rdata);
  endtask

  task automatic reg_write(int unsigned address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
    model.reg_write(address, data);
  endtask

  task automatic reg_check(int unsigned address);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(address, value);
    expected = model.reg_expect(address, clock_status());
    if (value !== expected) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  // Counters that the model expects to have moved, for the sources in the mask; the run ends
  // with a read of every counter.
  task automatic check_counters(int src_mask);
    for (int s = 0; s < source_count; s++) begin
      if (src_mask[s]) begin
        for (int k = 0; k < class_count; k++) begin
          if (model.drop_count[s][k] != 0) begin
            reg_check(REG_DROP + 8 * s + k);
          end
        end
      end
    end
    reg_check(REG_SKIP_COUNT);
  endtask

  task automatic check_all_counters();
    for (int s = 0; s < source_count; s++) begin
      for (int k = 0; k < class_count; k++) begin
        reg_check(REG_DROP + 8 * s + k);
      end
    end
    reg_check(REG_SKIP_COUNT);
  endtask

  // Waits until every cell that the model expects has left.
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((!sources_idle() || expected_left() != 0) && waited < limit) begin
      @(posedge bclk);
      waited++;
    end
    cycles(150);
    if (waited >= limit) begin
      for (int s = 0; s < source_count; s++) begin
        if (source_busy[s] || source_queue[s].size() != 0) begin
          fail($sformatf("source %0d still sending, %0d cells queued", s, source_queue[s].size()));
        end
      end
      for (int c = 0; c < context_count; c++) begin
        if (model.release_queue[c].size() != 0) begin
          fail($sformatf("context %0d stuck: %0d cells left, next seq %0d id %0d", c, model.release_queue[c].size(),
                         model.release_queue[c][0].seq, model.release_queue[c][0].id));
        end
      end
    end
    give_up_all();
  endtask

  // Waits out hole skips and re-arms, then drains what they release.
  task automatic settle(int limit);
    int worst;
    bit armed;
    for (int round = 0; round < 6; round++) begin
      drain(limit);
      worst = 0;
      armed = 0;
      for (int c = 0; c < context_count; c++) begin
        if (model.holes(c) > worst) begin
          worst = model.holes(c);
        end
        armed |= model.rearm_armed[c];
      end
      if ((worst == 0 && !armed) || model.hole_timeout == 0) begin
        break;
      end
      cycles((worst + 1) * (model.hole_timeout + 8) + 40);
      void'(model.settle());
    end
  endtask

  task automatic wait_released(rau_cell item);
    int waited;
    waited = 0;
    while (!item.released && waited < 4000) begin
      @(posedge bclk);
      waited++;
    end
    if (!item.released) begin
      fail($sformatf("cell ctx %0d seq %0d id %0d not out after 4000 cycles", item.ctx, item.seq, item.id));
    end
  endtask

  task automatic wait_outstanding(int src, int level);
    int waited;
    waited = 0;
    while (outstanding[src] > level && waited < 4000 && !source_stalled[src]) begin
      @(posedge bclk);
      waited++;
    end
    if (outstanding[src] > level && !source_stalled[src]) begin
      fail($sformatf("source %0d still has %0d cells in the unit after 4000 cycles", src, outstanding[src]));
      source_stalled[src] = 1;
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (!sources_idle()) begin
      @(posedge bclk);
    end
  endtask

  task automatic start_traffic(int mask, int first, int last);
    traffic_mask = mask;
    ctx_first = first;
    ctx_last = last;
    traffic_on = 1;
  endtask

  task automatic set_lane_gaps(int pct);
    for (int p = 0; p < port_count; p++) begin
      word_gap_pct[p] = pct;
    end
  endtask

  // Egress beats per thousand core cycles over a window with eg_ready high.
  task automatic measure(string figure, int window);
    longint beats;
    longint start;
    ready_mode = 0;
    beats = egress_beats;
    start = core_cycles;
    cycles(window);
    $display("FIGURE %s %0d", figure, ((egress_beats - beats) * 1000) / (core_cycles - start));
  endtask

  // Power-up: every reset together.
  task automatic power_up();
    crst_n = 1'b0;
    rrst_n = 1'b0;
    lrst_n = '0;
    #120;
    lrst_n = '1;
    rrst_n = 1'b1;
    #3.1;
    crst_n = 1'b1;
    model.power_up();
    for (int c = 0; c < context_count; c++) begin
      epoch_cell[c] = null;
    end
    cycles(40);
  endtask

  // The bench holds traffic, writes the rate, waits for the mux and moves its own clocks.
  task automatic switch_rate(int low);
    logic [31:0] status;
    reg_write(REG_RATE, low);
    wait_clock_status(low, status);
    bench_low = low;
    lane_half = low ? 1.20482 : 0.60241;
    reg_check(REG_RATE);
  endtask

  task automatic wait_clock_status(int low, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CLKSTAT, status);
      polls++;
    end while (status != (low ? 2 : 1) && polls < 40);
    if (status != (low ? 2 : 1)) begin
      fail($sformatf("CLKSTAT reads %0d after %0d polls, RATE last written %0d", status, polls, low));
    end
  endtask

  // Every write is queued at once, so each starts at the first rclk edge after the one before.
  task automatic reg_write_burst(int unsigned address, int values[$]);
    rau_reg_request request;
    rau_reg_request requests[$];
    foreach (values[i]) begin
      request = new(1, address, values[i]);
      requests.push_back(request);
      reg_queue.push_back(request);
    end
    foreach (requests[i]) begin
      while (!requests[i].done) begin
        @(posedge rclk);
      end
      model.reg_write(address, values[i]);
    end
  endtask

  // CORE RESET
  // Every cell in the unit is discarded and sources keep their numbering.
  task automatic core_reset_pulse(realtime length, bit hairpin_first);
    traffic_on = 0;
    for (int s = 0; s < source_count; s++) begin
      clear_queue(s);
      outstanding[s] = 0;
    end
    hairpin_flush = 1;
    source_stalled = '{default: 0};

    // Assert away from the core edge, so that the edge checks see a settled reset.
    #0.3;
    crst_n = 1'b0;
    #0.01;
    if (eg_valid !== 1'b0 || hp_ready !== 1'b0) begin
      fail($sformatf("eg_valid %b and hp_ready %b at core reset assertion", eg_valid, hp_ready));
    end
    model.core_reset();
    for (int c = 0; c < context_count; c++) begin
      epoch_cell[c] = null;
    end
    #(length - 0.01);
    crst_n = 1'b1;
    hairpin_flush = 0;
    if (hairpin_first) begin
      void'(send_next(HAIRPIN, 8));
    end
  endtask

  // RUNS

  task automatic run_workload();
    int lane_gap;
    int mask;
    case_begin("workload_64_contexts");
    lane_gap = 45;
    mask = 9'h1FF;
    void'($value$plusargs("lane_gap=%d", lane_gap));
    void'($value$plusargs("mask=%h", mask));
    set_lane_gaps(lane_gap);
    word_gap_pct[HAIRPIN] = 30;
    start_traffic(mask, 0, N_CTX - 1);
    cycles(1000);
    measure("egress_words_per_kcycle", 4000);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();
  endtask

  task automatic run_latency();
    rau_cell item;
    case_begin("latency_single_cells");
    latency_probe = 1;
    for (int i = 0; i < 48; i++) begin
      fixed_offset[i % N_PORT] = (i * 5) % 16;
      item = send_next(i % N_PORT, i % 24);
      wait_released(item);
      cycles(20 + (i % 7));
    end
    drain(2000);
    $display("FIGURE cell_latency_cycles %0d", worst_first_cycles);
    $display("cell latency to the last egress word: %0d core cycles", worst_last_cycles);
    check_counters(9'h1FF);
    case_end();
  endtask

  task automatic run_low();
    realtime overlaps[4] = '{1.0, 5.0, 10.0, 20.0};
    case_begin("low_rate_switch_by_register");
    switch_rate(1);
    set_lane_gaps(30);
    word_gap_pct[HAIRPIN] = 40;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(2000);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();

    case_begin("case5_core_reset_keeps_low_rate");
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(600);
    core_reset_pulse(64.0, 1);
    lane_edges(0, 10);
    start_traffic(9'h1FF, 0, N_CTX - 1);
    reg_check(REG_RATE);
    reg_check(REG_CLKSTAT);
    cycles(1500);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();

    case_begin("reset_overlap_core_first");
    foreach (overlaps[i]) begin
      overlapping_resets(0, overlaps[i]);
    end
    case_end();

    case_begin("reset_overlap_register_first");
    foreach (overlaps[i]) begin
      overlapping_resets(1, overlaps[i]);
    end
    case_end();

    // Every reset low together for the 100 ns of a power-up, from low rate.
    case_begin("power_up_from_low_rate");
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(600);
    traffic_on = 0;
    for (int s = 0; s < source_count; s++) begin
      clear_queue(s);
      outstanding[s] = 0;
    end
    hairpin_flush = 1;
    #0.3;
    crst_n = 1'b0;
    rrst_n = 1'b0;
    lrst_n = '0;
    model.power_up();
    for (int c = 0; c < context_count; c++) begin
      epoch_cell[c] = null;
    end
    bench_low = 0;
    lane_half = 0.60241;
    #100.0;
    crst_n = 1'b1;
    rrst_n = 1'b1;
    lrst_n = '1;
    hairpin_flush = 0;
    lane_edges(0, 10);
    reg_check(REG_RATE);
    reg_check(REG_CLKSTAT);
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1000);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();
  endtask

  // Core and register resets that overlap for less than a power-up act as if each were alone,
  // so the unit stays on cclk_b. A unit that took them for a power-up is put back on cclk_b
  // with a RATE write, so that the next overlap starts at low rate.
  task automatic overlapping_resets(bit register_first, realtime overlap);
    logic [31:0] rate;
    logic [31:0] status;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(400);
    if (register_first) begin
      fork
        begin
          rrst_n = 1'b0;
          #100.0;
          rrst_n = 1'b1;
        end
        begin
          #(100.0 - overlap - 0.3);
          core_reset_pulse(64.0, 0);
        end
      join
    end else begin
      fork
        core_reset_pulse(64.0, 0);
        begin
          #(0.3 + 64.0 - overlap);
          rrst_n = 1'b0;
          #100.0;
          rrst_n = 1'b1;
        end
      join
    end
    lane_edges(0, 10);
    reg_read(REG_RATE, rate);
    reg_read(REG_CLKSTAT, status);
    $display("%s reset first, %0.0f ns overlap: RATE %0d, CLKSTAT %0d", register_first ? "register" : "core", overlap,
             rate, status);
    if (rate !== 1 || status !== 2) begin
      fail($sformatf("RATE %0d and CLKSTAT %0d after a %0.0f ns overlap, expected 1 and 2", rate, status, overlap));
      switch_rate(1);
      return;
    end
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(600);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
  endtask

  task automatic run_backpressure();
    case_begin("dr2_backpressure_random_and_held");
    set_lane_gaps(20);
    word_gap_pct[HAIRPIN] = 20;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    ready_mode = 1;
    ready_pct = 50;
    cycles(1000);
    ready_mode = 2;
    cycles(2000);
    ready_mode = 1;
    ready_pct = 10;
    cycles(1000);
    ready_mode = 2;
    cycles(1000);
    ready_mode = 1;
    ready_pct = 80;
    cycles(1000);
    stop_traffic();
    ready_mode = 1;
    ready_pct = 30;
    drain(40000);
    check_counters(9'h1FF);
    case_end();
  endtask

  task automatic run_rateswitch();
    case_begin("rateswitch_high_to_low_buffered");
    set_lane_gaps(30);
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1200);
    ready_mode = 2;
    cycles(200);
    stop_traffic();
    cycles(200);
    switch_rate(1);
    ready_mode = 0;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1500);
    case_end();

    case_begin("rateswitch_low_to_high_buffered");
    ready_mode = 2;
    cycles(200);
    stop_traffic();
    cycles(200);
    switch_rate(0);
    ready_mode = 0;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1500);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();
  endtask

  // RATE REVERSAL
  task automatic hold_traffic();
    set_lane_gaps(30);
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1200);
    ready_mode = 2;
    cycles(200);
    stop_traffic();
    cycles(200);
  endtask

  // The bench's hairpin source, egress sink and lanes follow the rate that CLKSTAT shows.
  task automatic resume_traffic(logic [31:0] status);
    bench_low = status[1];
    lane_half = status[1] ? 1.20482 : 0.60241;
    ready_mode = 0;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1500);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
  endtask

  task automatic reverse_by_port(int values[$], output logic [31:0] status);
    realtime ended;
    string line;
    rate_landed.delete();
    enable_changed.delete();
    reg_write_burst(REG_RATE, values);
    wait_clock_status(values[values.size() - 1], status);
    reg_check(REG_RATE);
    if (rate_landed.size() != values.size()) begin
      fail($sformatf("the switch's rate input changed %0d times for %0d alternating RATE writes", rate_landed.size(),
                     values.size()));
    end
    for (int i = 1; i < rate_landed.size(); i++) begin
      ended = -1.0;
      foreach (enable_changed[k]) begin
        if (enable_changed[k] > rate_landed[i - 1] && enable_changed[k] < rate_landed[i]) begin
          ended = enable_changed[k];
        end
      end
      line = (ended < 0.0) ? "before its switch started"
                           : $sformatf("%0.1f ns after its switch had ended", rate_landed[i] - ended);
      $display("RATE %0d landed %0.1f ns after RATE %0d, %s", values[i], rate_landed[i] - rate_landed[i - 1],
               values[i - 1], line);
    end
  endtask

  // Two port writes land more than 100 ns apart, long after a switch of a few ns has ended. To
  // reach the switch window the clock probe forces the switch's rate input back at a set delay
  // after a port write lands. The bench then writes that value through the port and the probe
  // releases the force, which leaves the unit as if the second write had landed at the delay.
  task automatic reverse_forced(int low, realtime delay);
    rau_reg_request request;
    logic [31:0] status;
    int errors_before;
    errors_before = errors;
    reverse_delay = delay;
    reverse_armed = 1;
    request = new(1, REG_RATE, low);
    reg_queue.push_back(request);
    while (!request.done) begin
      @(posedge rclk);
    end
    model.reg_write(REG_RATE, low);
    if (!reverse_held) begin
      fail($sformatf("RATE %0d did not reach the clock switch", low));
      reverse_armed = 0;
    end

    reg_write(REG_RATE, !low);
    reverse_held = 0;
    wait_clock_status(!low, status);
    reg_check(REG_RATE);
    if (errors != errors_before) begin
      $display("RATE %0d forced back to %0d at %0.2f ns after it landed: failed", low, !low, delay);
    end
  endtask

  task automatic run_ratereverse();
    logic [31:0] status;
    if (!probe_bound) begin
      fail("ratereverse needs the clock probe, which make sim binds into the design");
      return;
    end
    clock_watch = 1;

    case_begin("ratereverse_high_low_high");
    hold_traffic();
    reverse_by_port('{1, 0}, status);
    resume_traffic(status);
    case_end();

    case_begin("ratereverse_low_high_low");
    switch_rate(1);
    hold_traffic();
    reverse_by_port('{0, 1}, status);
    resume_traffic(status);
    case_end();

    case_begin("ratereverse_three_writes");
    switch_rate(0);
    hold_traffic();
    reverse_by_port('{1, 0, 1}, status);
    resume_traffic(status);
    case_end();

    // Delays up to 9 ns cover the whole switch and the CLKSTAT synchronizer. Steps of 0.125 ns
    // put a few reversals between the new enable's two synchronizer edges in both directions.
    case_begin("ratereverse_forced_across_switch");
    window_count = '{default: 0};
    hold_traffic();
    for (int step = 0; step <= 72; step++) begin
      reverse_forced(0, 0.125 * step);
    end
    switch_rate(0);
    for (int step = 0; step <= 72; step++) begin
      reverse_forced(1, 0.125 * step);
    end
    wait_clock_status(0, status);
    $display("reversals with the old gate open %0d, both closed %0d, the new gate open %0d, both open %0d",
             window_count[0], window_count[1], window_count[2], window_count[3]);
    resume_traffic(status);
    case_end();

    clock_watch = 0;
    $display("shortest core clock phases: high %0d ps, low %0d ps", shortest_high_ps, shortest_low_ps);
  endtask

  task automatic run_one_context();
    case_begin("dr1_dr7_one_context_window_edge");
    set_lane_gaps(0);
    start_traffic(9'h1FF, 7, 7);
    cycles(1000);
    measure("one_context_words_per_kcycle", 4000);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();
  endtask

  task automatic run_hairpin_heavy();
    case_begin("dr1_hairpin_heavy");
    set_lane_gaps(85);
    word_gap_pct[HAIRPIN] = 0;
    source_limit[HAIRPIN] = 56;
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1000);
    measure("hairpin_heavy_words_per_kcycle", 4000);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();
  endtask

  // HAIRPIN RATE
  longint hairpin_taken = 0;
  longint hairpin_ready_low = 0;

  always @(posedge bclk) begin
    if (crst_n) begin
      hairpin_taken += (hp_valid && hp_ready);
      hairpin_ready_low += !hp_ready;
    end
  end

  // The hairpin is paced below half the egress rate while every lane carries cells. It must take
  // every word offered, and the egress must carry both streams. +hairpin_pace (words per 1,000
  // cycles, 1,000 for every cycle), +lane_busy (% of lane cycles) and +window (cycles counted)
  // measure other loads.
  task automatic run_hairpin_rate();
    int     lane_busy;
    int     window;
    longint taken;
    longint ready_low;
    longint forgone;
    longint beats;
    longint lane_cells;
    longint lane_valid;
    longint lane_total;
    longint start;
    longint offered;
    longint expected;

    case_begin("hairpin_rate_below_half");
    hairpin_pace = 600;
    lane_busy = 30;
    void'($value$plusargs("hairpin_pace=%d", hairpin_pace));
    void'($value$plusargs("lane_busy=%d", lane_busy));
    reg_write(REG_HOLE_TIMEOUT, 256);
    window_span = WIN - 1;
    set_lane_gaps(100 - lane_busy);
    start_traffic((lane_busy == 0) ? 9'h100 : 9'h1FF, 0, N_CTX - 1);
    cycles(3000);

    window = 5000;
    void'($value$plusargs("window=%d", window));
    taken = hairpin_taken;
    ready_low = hairpin_ready_low;
    forgone = hairpin_forgone;
    beats = egress_beats;
    lane_cells = 0;
    lane_valid = 0;
    lane_total = 0;
    for (int p = 0; p < port_count; p++) begin
      lane_cells -= cells_delivered[p];
      lane_valid -= lane_words[p];
      lane_total -= lane_cycles[p];
    end
    start = core_cycles;
    cycles(window);
    window = core_cycles - start;
    taken = hairpin_taken - taken;
    ready_low = hairpin_ready_low - ready_low;
    forgone = hairpin_forgone - forgone;
    beats = egress_beats - beats;
    for (int p = 0; p < port_count; p++) begin
      lane_cells += cells_delivered[p];
      lane_valid += lane_words[p];
      lane_total += lane_cycles[p];
    end

    // Offered words are those earned while a cell was waiting, in egress words the half of them.
    offered = (hairpin_pace * window - forgone) / 1000;
    expected = 4 * lane_cells + offered / 2;
    $display("FIGURE hairpin_rate_offered_words_per_kcycle %0d", offered * 1000 / window);
    $display("FIGURE hairpin_rate_taken_words_per_kcycle %0d", taken * 1000 / window);
    $display("FIGURE hairpin_rate_ready_low_cycles %0d", ready_low);
    $display("FIGURE hairpin_rate_lane_words_per_kcycle %0d", 4 * lane_cells * 1000 / window);
    $display("FIGURE hairpin_rate_egress_words_per_kcycle %0d", beats * 1000 / window);
    $display("hairpin took %0.1f%% of the egress rate in %0d cycles, lanes valid in %0.1f%% of their cycles",
             50.0 * taken / window, window, (lane_total == 0) ? 0.0 : 100.0 * lane_valid / lane_total);
    if (taken < offered - 8) begin
      fail($sformatf("hairpin took %0d of %0d words offered in %0d cycles, hp_ready low in %0d", taken, offered,
                     window, ready_low));
    end
    if (beats < expected - 64) begin
      fail($sformatf("egress carried %0d words in %0d cycles, the inputs brought %0d", beats, window, expected));
    end

    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    window_span = WIN;
    case_end();
  endtask

  // ERRORS
  // Starts a context at a known head, with its first cell released.
  task automatic open_context(int ctx, int src);
    rau_cell item;
    item = send_next(src, ctx);
    wait_released(item);
  endtask

  task automatic run_errors();
    rau_cell item;
    int c;
    int h;

    reg_write(REG_HOLE_TIMEOUT, 200);
    reg_check(REG_HOLE_TIMEOUT);

    case_begin("err_crc_lost_cell");
    c = 1;
    open_context(c, 0);
    item = make(0, c, next_seq[c]);
    item.corrupt_payload(100);
    next_seq[c]++;
    void'(send(item));
    void'(send_next(1, c));
    void'(send_next(0, c));
    settle(4000);
    check_counters(9'h003);
    case_end();

    case_begin("err_lane_error_flag");
    c = 2;
    open_context(c, 2);
    item = make(2, c, next_seq[c]);
    item.lane_error = 1;
    next_seq[c]++;
    void'(send(item));
    void'(send_next(2, c));
    void'(send_next(3, c));
    settle(4000);
    check_counters(9'h00C);
    case_end();

    case_begin("err_truncated_cell");
    c = 3;
    open_context(c, 4);
    item = make(4, c, next_seq[c]);
    item.truncate_bytes = 100;
    next_seq[c]++;
    void'(send(item));
    void'(send_next(4, c));
    void'(send_next(4, c));
    settle(4000);
    check_counters(9'h010);
    case_end();

    case_begin("err_header_single_bit");
    c = 4;
    open_context(c, 5);
    for (int b = 0; b < 72; b += 7) begin
      item = make(5 + (b % 3) , c, next_seq[c]);
      if (item.src == 7) begin
        item.src = HAIRPIN;
        item.build();
      end
      item.flip_header(b);
      next_seq[c]++;
      void'(send(item));
    end
    settle(4000);
    check_counters(9'h1E0);
    case_end();

    case_begin("err_header_double_bit");
    c = 5;
    open_context(c, 6);
    item = make(6, c, next_seq[c]);
    item.flip_header(3);
    item.flip_header(40);
    next_seq[c]++;
    void'(send(item));
    item = make(HAIRPIN, c, next_seq[c]);
    item.flip_header(12);
    item.flip_header(66);
    next_seq[c]++;
    void'(send(item));
    void'(send_next(6, c));
    settle(4000);
    check_counters(9'h140);
    case_end();

    case_begin("dr15_context_n_ctx_and_127");
    void'(send(make(7, N_CTX, 5)));
    void'(send(make(7, 127, 6)));
    void'(send(make(HAIRPIN, N_CTX, 7)));
    void'(send(make(HAIRPIN, 127, 8)));
    item = make(7, N_CTX + 3, 9);
    item.flip_header(20);
    void'(send(item));
    settle(4000);
    check_counters(9'h180);
    case_end();

    case_begin("err_stale");
    c = 6;
    open_context(c, 0);
    h = next_seq[c];
    void'(send_next(1, c));
    void'(send_next(2, c));
    drain(4000);
    void'(send(make(3, c, h - 1)));
    void'(send(make(HAIRPIN, c, h)));
    void'(send(make(4, c, h + 1)));
    settle(4000);
    check_counters(9'h11F);
    case_end();

    case_begin("err_duplicate");
    c = 7;
    open_context(c, 0);
    h = next_seq[c];
    item = make(1, c, h + 2);
    void'(send(item));
    cycles(30);
    void'(send(make(2, c, h + 2)));
    void'(send(make(HAIRPIN, c, h + 3)));
    cycles(30);
    void'(send(make(HAIRPIN, c, h + 3)));
    void'(send(make(3, c, h + 3)));
    cycles(30);
    void'(send(make(0, c, h)));
    void'(send(make(0, c, h + 1)));
    next_seq[c] = h + 4;
    settle(4000);
    check_counters(9'h10F);
    case_end();

    case_begin("err_beyond_window");
    c = 8;
    open_context(c, 1);
    h = next_seq[c];
    void'(send(make(1, c, h + 1)));
    cycles(40);
    void'(send(make(2, c, h + 40)));
    void'(send(make(HAIRPIN, c, h + 33)));
    cycles(40);
    void'(send(make(1, c, h)));
    next_seq[c] = h + 2;
    settle(4000);
    check_counters(9'h106);
    case_end();

    case_begin("err_hole_timeout");
    c = 9;
    open_context(c, 3);
    h = next_seq[c];
    for (int k = 1; k < 5; k++) begin
      void'(send(make(k, c, h + k)));
    end
    void'(send(make(HAIRPIN, c, h + 6)));
    next_seq[c] = h + 7;
    settle(4000);
    check_counters(9'h11E);
    case_end();

    case_begin("err_hairpin_cut_by_sop");
    c = 10;
    open_context(c, HAIRPIN);
    item = make(HAIRPIN, c, next_seq[c]);
    item.truncate_bytes = 96;
    item.outcome = EV_HDR_BAD;
    model.count(HAIRPIN, EV_HDR_BAD);
    queue_cell(HAIRPIN, item);
    next_seq[c]++;
    void'(send_next(HAIRPIN, c));
    settle(4000);
    check_counters(9'h100);
    case_end();

    // One lost header and a full window leave the head behind every later cell until the re-arm.
    case_begin("case1_rearm_after_lost_cells");
    c = 11;
    open_context(c, 0);
    h = next_seq[c];
    item = make(0, c, h);
    item.flip_header(1);
    item.flip_header(2);
    void'(send(item));
    for (int k = 1; k < 36; k++) begin
      void'(send(make(k % N_PORT, c, h + k)));
    end
    settle(4000);
    void'(send(make(2, c, h + 280)));
    settle(4000);
    void'(send(make(3, c, h + 281)));
    void'(send(make(3, c, h + 282)));
    next_seq[c] = h + 283;
    settle(4000);
    check_counters(9'h1FF);
    case_end();

    // A late copy of a released cell after a re-arm is behind the kept head.
    case_begin("m1_rearm_late_duplicate");
    c = 12;
    open_context(c, 1);
    h = next_seq[c];
    void'(send(make(1, c, h)));
    void'(send(make(1, c, h + 1)));
    drain(4000);
    void'(send(make(2, c, h + 40)));
    settle(4000);
    item = make(5, c, h + 1);
    void'(send(item));
    cycles(60);
    void'(send(make(6, c, h + 42)));
    void'(send(make(6, c, h + 43)));
    next_seq[c] = h + 44;
    settle(4000);
    check_counters(9'h066);
    case_end();

    // Both hairpin banks full: a cell cut by hp_sop is HDR_BAD and the whole one after it FULL.
    case_begin("hairpin_cut_with_banks_full");
    reg_write(REG_HOLE_TIMEOUT, 0);
    for (c = 1; c <= 4; c++) begin
      open_context(c, c);
    end
    for (int k = 1; k < WIN; k++) begin
      void'(send(make(HAIRPIN, 1, next_seq[1] + k)));
      void'(send(make(HAIRPIN, 2, next_seq[2] + k)));
    end
    void'(send(make(HAIRPIN, 3, next_seq[3] + 1)));
    void'(send(make(HAIRPIN, 4, next_seq[4] + 1)));
    for (int k = 1; k < 8; k++) begin
      item = make(HAIRPIN, 5, next_seq[5]);
      item.truncate_bytes = 32 * k;
      item.outcome = EV_HDR_BAD;
      model.count(HAIRPIN, EV_HDR_BAD);
      queue_cell(HAIRPIN, item);
      item = make(HAIRPIN, 5, next_seq[5]);
      item.outcome = EV_FULL;
      model.count(HAIRPIN, EV_FULL);
      queue_cell(HAIRPIN, item);
      drain(4000);
      reg_check(REG_DROP + 8 * HAIRPIN + EV_HDR_BAD);
      reg_check(REG_DROP + 8 * HAIRPIN + EV_FULL);
    end
    for (c = 1; c <= 4; c++) begin
      h = next_seq[c];
      next_seq[c] = h + ((c <= 2) ? WIN : 2);
      void'(send(make(c - 1, c, h)));
    end
    drain(4000);
    check_counters(9'h11F);
    case_end();

    // A hairpin cell behind the head and cut by hp_sop is HDR_BAD, not STALE.
    case_begin("hairpin_cut_behind_head");
    c = 13;
    open_context(c, 0);
    for (int j = 0; j < 8; j++) begin
      item = make(HAIRPIN, c, next_seq[c] - 1 - j);
      item.truncate_bytes = 32 * (2 + j % 6);
      item.outcome = EV_HDR_BAD;
      model.count(HAIRPIN, EV_HDR_BAD);
      queue_cell(HAIRPIN, item);
      wait_released(send_next(HAIRPIN, c));
      reg_check(REG_DROP + 8 * HAIRPIN + EV_STALE);
      reg_check(REG_DROP + 8 * HAIRPIN + EV_HDR_BAD);
    end
    drain(4000);
    check_counters(9'h101);
    case_end();

    reg_write(REG_HOLE_TIMEOUT, 1024);
  endtask

  // RESETS
  // Cells of the lane already on their way may be lost to the flush. Each lost one leaves a
  // hole that the next cell of its context gets past with a skip, so they are optional.
  task automatic lane_reset_pulse(int lane, realtime length);
    bit queued[int];
    foreach (source_queue[lane][i]) begin
      queued[source_queue[lane][i].id] = 1;
    end
    for (int c = lane; c < context_count; c += N_SRC) begin
      foreach (model.release_queue[c][i]) begin
        if (model.release_queue[c][i].src == lane && !queued.exists(model.release_queue[c][i].id)) begin
          model.release_queue[c][i].optional = 1;
          model.release_queue[c][i].alt_outcome = OUT_NONE;
          model.release_queue[c][i].alt_skips = 1;
        end
      end
    end
    source_hold[lane] = 1;
    lane_flush[lane] = 1;
    #0.3;
    lrst_n[lane] = 1'b0;
    #(length);
    lrst_n[lane] = 1'b1;
    lane_edges(lane, 2);
    #0.1;
    lane_flush[lane] = 0;
    source_hold[lane] = 0;
  endtask

  task automatic run_resets();
    rau_reg_request request;
    logic [31:0] value;
    logic [31:0] old_value;
    rau_cell item;
    int c;
    int p;
    int flipped_bit[7] = '{30, 47, 68, 5, 19, 60, 71};
    int stopped_lane[4] = '{0, 2, 5, 7};
    int corrected_total[4] = '{5, 6, 7, 4};
    int cut_total[4] = '{6, 7, 4, 5};
    int overflow_total[4] = '{5, 0, 0, 0};
    int detector_edges = 80;   // 72 overlap edges, two synchronizer stages, the decision and margin

    map_by_source = 1;
    set_lane_gaps(30);
    word_gap_pct[HAIRPIN] = 30;
    reg_write(REG_HOLE_TIMEOUT, 120);

    case_begin("dr6_core_reset_mid_traffic");
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1500);
    fork
      core_reset_pulse(64.0, 1);
    join_none
    @(posedge crst_n);
    reg_write(REG_HOLE_TIMEOUT, 120);
    reg_check(REG_HOLE_TIMEOUT);
    lane_edges(0, 10);
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1500);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();

    case_begin("rst_lane_alone_mid_traffic");
    start_traffic(9'h1FF, 0, N_CTX - 1);
    for (int p = 0; p < port_count; p += 5) begin
      cycles(500);
      lane_reset_pulse(p, 64.0);
    end
    cycles(500);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();

    case_begin("rst_lane_first_cell_after_release");
    cycles(50);
    lrst_n[5] = 1'b0;
    #64.0;
    lrst_n[5] = 1'b1;
    fixed_offset[5] = 0;
    word_gap_pct[5] = 0;
    lane_edges(5, 2);
    #0.1;
    item = send_next(5, 5);
    drain(4000);
    fixed_offset[5] = -1;
    word_gap_pct[5] = 30;
    case_end();

    // A write cut by the register reset lands or not, and the next access works.
    case_begin("dr13_register_reset_during_write");
    for (int offset = 0; offset < 8; offset++) begin
      reg_read(REG_PRIO, old_value);
      request = new(1, REG_PRIO, 32'hA5A5_0000 + offset);
      reg_queue.push_back(request);
      repeat (offset + 1) @(posedge rclk);
      #0.5;
      rrst_n = 1'b0;
      #0.01;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high at register reset assertion");
      end
      #100.0;
      rrst_n = 1'b1;
      while (!request.done) begin
        @(posedge rclk);
      end
      reg_read(REG_PRIO, value);
      if (value !== old_value && value !== 32'hA5A5_0000 + offset) begin
        fail($sformatf("PRIO 0 reads %08h after a cut write, neither old nor new", value));
      end
      model.prio[0] = value;
    end
    reg_check(REG_INFO);
    case_end();

    // hp_ready falls at the assertion in every word of a hairpin cell.
    case_begin("dr14_core_reset_in_each_hairpin_word");
    for (int word = 0; word < 8; word++) begin
      cycles(30);
      item = send_next(HAIRPIN, 17);
      for (int taken = 0; taken <= word; ) begin
        @(posedge bclk);
        if (hp_valid && hp_ready) begin
          taken++;
        end
      end
      #0.2;
      core_reset_pulse(64.0, 0);
      lane_edges(0, 10);
    end
    check_counters(9'h100);
    case_end();

    case_begin("rst_all_together");
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(800);
    traffic_on = 0;
    for (int s = 0; s < source_count; s++) begin
      clear_queue(s);
      outstanding[s] = 0;
    end
    hairpin_flush = 1;
    #0.3;
    crst_n = 1'b0;
    rrst_n = 1'b0;
    lrst_n = '0;
    #0.01;
    if (eg_valid !== 1'b0 || hp_ready !== 1'b0 || reg_ack !== 1'b0) begin
      fail("a valid, ready or acknowledge output is high at reset assertion");
    end
    model.power_up();
    for (int c = 0; c < context_count; c++) begin
      epoch_cell[c] = null;
    end
    #100.0;
    crst_n = 1'b1;
    rrst_n = 1'b1;
    lrst_n = '1;
    hairpin_flush = 0;
    void'(send_next(HAIRPIN, 26));
    reg_check(REG_RATE);
    reg_check(REG_CLKSTAT);
    lane_edges(0, 10);
    start_traffic(9'h1FF, 0, N_CTX - 1);
    cycles(1200);
    stop_traffic();
    drain(20000);
    check_counters(9'h1FF);
    case_end();

    // In test mode the power-up detector runs on tclk, so it must decide a power-up with cclk_a
    // stopped. The decision reaches no port outside scan, so the case reads it through the clock
    // probe that make sim binds into the design, and is skipped where the probe is absent (the
    // sign-off bench, and the netlist runs).
    case_begin("power_up_detector_on_test_clock");
    if (!probe_bound) begin
      $display("CASE %s SKIPPED: needs the clock probe, which make sim binds into the design", case_name);
    end else begin
      stop_traffic();
      core_stopped = 1'b1;
      #2.0;
      test_mode = 1'b1;
      crst_n = 1'b0;
      rrst_n = 1'b0;
      test_clock_edges(detector_edges);
      if (power_decision !== 1'b0) begin
        fail($sformatf("power-up decision %b after %0d tclk edges with crst_n and rrst_n low in test mode, expected 0",
                       power_decision, detector_edges));
      end
      crst_n = 1'b1;
      rrst_n = 1'b1;
      test_clock_edges(detector_edges);
      if (power_decision !== 1'b1) begin
        fail($sformatf("power-up decision %b after %0d tclk edges with crst_n and rrst_n high in test mode, expected 1",
                       power_decision, detector_edges));
      end

      // Back to functional use
      #5.0;
      test_mode = 1'b0;
      core_stopped = 1'b0;
      power_up();
      reg_write(REG_HOLE_TIMEOUT, 120);
      reg_check(REG_RATE);
      reg_check(REG_CLKSTAT);
      lane_edges(0, 10);
      start_traffic(9'h1FF, 0, N_CTX - 1);
      cycles(600);
      stop_traffic();
      drain(20000);
      check_counters(9'h1FF);
    end
    case_end();

    // A lane held in reset with its clock stopped through a core reset must come back with every
    // count of that lane cleared, including those that it keeps on its own clock. Those counts
    // cross as 3-bit Gray codes, so the four lanes stop at 4 to 7 corrected headers and cut cells,
    // which gives each count every code with bit 2 set, and lane 0 also at 5 overflows.
    case_begin("rst_core_with_lane_clock_stopped");
    foreach (stopped_lane[i]) begin
      p = stopped_lane[i];
      reg_write(REG_HOLE_TIMEOUT, 0);
      c = 40 + p;
      open_context(c, p);
      for (int n = 0; n < 7; n++) begin
        if (n < corrected_total[i]) begin
          item = make(p, c, next_seq[c]);
          item.flip_header(flipped_bit[n]);
          next_seq[c]++;
          void'(send(item));
        end
        if (n < cut_total[i]) begin
          item = make(p, c, next_seq[c]);
          item.truncate_bytes = 40 + 24 * n;
          void'(send(item));
        end
        if (n < 3) begin
          item = make(p, c, next_seq[c]);
          item.lane_error = 1;
          void'(send(item));
        end
      end
      void'(send_next(p, c));
      drain(4000);

      // Overflows with the core clock stopped. Two cells at offset 0 fill the FIFO's 32 words
      // exactly, and every later cell loses its first word.
      if (overflow_total[i] != 0) begin
        fixed_offset[p] = 0;
        word_gap_pct[p] = 0;
        core_stopped = 1'b1;
        #2.0;
        void'(send_next(p, c));
        void'(send_next(p, c));
        for (int n = 0; n < overflow_total[i]; n++) begin
          queue_cell(p, make(p, c, next_seq[c]));
          model.count(p, EV_OVERFLOW);
        end
        while (!sources_idle()) begin
          lane_edges(p, 1);
        end
        lane_edges(p, 8);
        core_stopped = 1'b0;
        fixed_offset[p] = -1;
        word_gap_pct[p] = 30;
        drain(4000);
      end

      // Counts before the reset
      if (model.drop_count[p][EV_HDR_CORR] != corrected_total[i] || model.drop_count[p][EV_CRC] != cut_total[i] + 3 ||
          model.drop_count[p][EV_OVERFLOW] != overflow_total[i]) begin
        fail($sformatf("lane %0d: the model counts %0d HDR_CORR, %0d CRC and %0d OVERFLOW, not the case's own", p,
                       model.drop_count[p][EV_HDR_CORR], model.drop_count[p][EV_CRC], model.drop_count[p][EV_OVERFLOW]));
      end
      check_counters(1 << p);

      #0.3;
      lrst_n[p] = 1'b0;
      #70.0;
      lane_stopped[p] = 1'b1;
      cycles(300 + 700 * i / 3);
      core_reset_pulse(64.0 + 10.0 * i, 0);
      cycles(300);
      lane_stopped[p] = 1'b0;
      #70.0;
      lrst_n[p] = 1'b1;
      for (int k = 0; k < class_count; k++) begin
        reg_check(REG_DROP + 8 * p + k);
      end

      lane_edges(p, 10);
      for (int n = 0; n < 4; n++) begin
        void'(send_next(p, c));
      end
      drain(4000);
      check_counters(9'h1FF);
    end
    reg_write(REG_HOLE_TIMEOUT, 120);
    case_end();
    map_by_source = 0;
  endtask

  // REGISTER PORT
  task automatic run_regport();
    logic [31:0] value;
    int unsigned unmapped[6] = '{10'h005, 10'h00F, 10'h014, 10'h0FF, 10'h148, 10'h3FF};
    int ctx_of[15] = '{3, 20, 33, 17, 49, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63};
    int src_of[15] = '{5, 6, 7, HAIRPIN, HAIRPIN, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4};
    int first;
    int order[$];
    int key_a;
    int key_b;
    rau_cell item;

    case_begin("regport_reset_values");
    for (int a = 0; a < 5; a++) begin
      reg_check(a);
    end
    for (int k = 0; k < N_PRIO_REG; k++) begin
      reg_check(REG_PRIO + k);
    end
    check_all_counters();
    case_end();

    case_begin("regport_write_read");
    reg_write(REG_RATE, 0);
    reg_check(REG_RATE);
    reg_write(REG_INFO, 32'hFFFF_FFFF);
    reg_check(REG_INFO);
    reg_write(REG_CLKSTAT, 32'hFFFF_FFFF);
    reg_check(REG_CLKSTAT);
    reg_write(REG_HOLE_TIMEOUT, 32'hDEAD_0055);
    reg_check(REG_HOLE_TIMEOUT);
    reg_write(REG_HOLE_TIMEOUT, 32'h0000_FFFF);
    reg_check(REG_HOLE_TIMEOUT);
    reg_write(REG_HOLE_TIMEOUT, 1024);
    for (int k = 0; k < N_PRIO_REG; k++) begin
      reg_write(REG_PRIO + k, $urandom());
    end
    for (int k = 0; k < N_PRIO_REG; k++) begin
      reg_check(REG_PRIO + k);
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h1234_5678);
      reg_check(unmapped[i]);
    end
    case_end();

    case_begin("regport_counters_clear_on_write");
    for (int s = 0; s < source_count; s++) begin
      void'(send(make(s, N_CTX + s, 1)));
    end
    drain(4000);
    check_counters(9'h1FF);
    for (int s = 0; s < source_count; s++) begin
      reg_write(REG_DROP + 8 * s + EV_HDR_BAD, 32'h0);
    end
    reg_write(REG_SKIP_COUNT, 32'h0);
    check_counters(9'h1FF);
    case_end();

    // Five cells in five banks wait behind a held egress whose staging is already full of
    // filler cells from five other banks. Once the egress opens they must leave in class order,
    // lowest context first; the fillers have class 0 and the highest context numbers.
    case_begin("regport_prio_bitmap_order");
    for (int k = 0; k < N_PRIO_REG; k++) begin
      reg_write(REG_PRIO + k, (k == N_PRIO_REG - 1) ? ($urandom() & 32'h0000_0FFF) : $urandom());
    end
    ready_mode = 2;
    for (int i = 0; i < 15; i++) begin
      open_context_held(ctx_of[i], src_of[i]);
    end
    for (int i = 5; i < 15; i++) begin
      void'(send_next(src_of[i], ctx_of[i]));
    end
    cycles(300);
    for (int i = 0; i < 5; i++) begin
      void'(send_next(src_of[i], ctx_of[i]));
    end
    cycles(300);
    order.delete();
    ready_mode = 0;
    for (int n = 0; n < 2000 && order.size() < 15; n++) begin
      @(posedge bclk);
      for (int i = 0; i < 15; i++) begin
        if (model.release_queue[ctx_of[i]].size() == 0 && !listed(order, ctx_of[i])) begin
          order.push_back(ctx_of[i]);
        end
      end
    end
    begin
      string line;
      line = "";
      foreach (order[i]) begin
        line = {line, $sformatf(" %0d/%0d", order[i], model.priority_class(order[i]))};
      end
      $display("priority order (context/class):%s", line);
    end
    first = 0;
    while (first < order.size() && order[first] >= 54) begin
      first++;
    end
    for (int i = first; i < order.size() - 1; i++) begin
      key_a = model.priority_class(order[i]) * 256 + (255 - order[i]);
      key_b = model.priority_class(order[i + 1]) * 256 + (255 - order[i + 1]);
      if (key_a < key_b) begin
        fail($sformatf("context %0d (class %0d) left before context %0d (class %0d)", order[i],
                       model.priority_class(order[i]), order[i + 1], model.priority_class(order[i + 1])));
      end
    end
    drain(4000);
    case_end();
  endtask

  function automatic bit listed(int items[$], int value);
    foreach (items[i]) begin
      if (items[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Releases a context's first cell with the egress held: lets it out alone, then holds again.
  task automatic open_context_held(int ctx, int src);
    rau_cell item;
    item = send_next(src, ctx);
    ready_mode = 0;
    wait_released(item);
    ready_mode = 2;
  endtask

  // ORDERING CASES
  task automatic run_ordering();
    rau_cell item;
    rau_cell late;
    rau_cell copy;
    logic [31:0] fabric_dup;
    logic [31:0] hairpin_dup;
    logic [31:0] fabric_stale;
    logic [31:0] first_dup;
    logic [31:0] second_dup;
    logic [31:0] hairpin_stale;
    int h;
    int c;
    int expected_dup;
    int taken;
    rau_cell racers[$];

    set_lane_gaps(0);
    word_gap_pct[HAIRPIN] = 0;
    for (int p = 0; p < port_count; p++) begin
      fixed_offset[p] = 0;
      back_to_back_pct[p] = 0;
    end

    // Both streams start one context in one cycle: the fabric cell sets the head.
    case_begin("case4_both_streams_first_arrival");
    for (int k = 0; k < 30; k++) begin
      c = 32 + k;
      h = next_seq[c];
      item = make(0, c, h);
      late = make(HAIRPIN, c, h + 1);
      next_seq[c] = h + 2;
      void'(send(item));
      void'(send(late));
      item.optional = 1;
      item.alt_outcome = EV_STALE;
      racers.push_back(item);
      clear_queue(HAIRPIN);
      cycles(k);
      queue_cell(HAIRPIN, late);
      cycles(60);
    end
    drain(4000);
    taken = 0;
    foreach (racers[i]) begin
      taken += racers[i].released;
    end
    racers.delete();
    $display("case4: the fabric cell was released first in %0d of 30 trials and STALE in the rest", taken);
    check_counters(9'h1FF);

    // The same sequence number on both streams: one copy leaves and the other is counted once,
    // as DUPLICATE or, when it comes after the release, as STALE.
    expected_dup = 0;
    for (int k = 0; k < 16; k++) begin
      c = 32 + k;
      h = next_seq[c];
      item = make(0, c, h);
      late = new(item.id, HAIRPIN, c, h);
      next_seq[c] = h + 1;
      void'(send(item));
      void'(send(late));
      clear_queue(HAIRPIN);
      cycles(k + 8);
      queue_cell(HAIRPIN, late);
      cycles(60);
    end
    drain(4000);
    expected_dup = model.drop_count[0][EV_DUPLICATE] + model.drop_count[HAIRPIN][EV_DUPLICATE]
                 + model.drop_count[0][EV_STALE] + model.drop_count[HAIRPIN][EV_STALE];
    reg_read(REG_DROP + EV_DUPLICATE, fabric_dup);
    reg_read(REG_DROP + 8 * HAIRPIN + EV_DUPLICATE, hairpin_dup);
    reg_read(REG_DROP + EV_STALE, fabric_stale);
    reg_read(REG_DROP + 8 * HAIRPIN + EV_STALE, hairpin_stale);
    if (fabric_dup + hairpin_dup + fabric_stale + hairpin_stale != expected_dup) begin
      fail($sformatf("same sequence on both streams: %0d + %0d duplicate and %0d + %0d stale, expected %0d in all",
                     fabric_dup, hairpin_dup, fabric_stale, hairpin_stale, expected_dup));
    end
    model.drop_count[0][EV_DUPLICATE] = fabric_dup;
    model.drop_count[HAIRPIN][EV_DUPLICATE] = hairpin_dup;
    model.drop_count[0][EV_STALE] = fabric_stale;
    model.drop_count[HAIRPIN][EV_STALE] = hairpin_stale;
    check_counters(9'h1FF);
    case_end();

    // An arrival at the next head while the head advances.
    case_begin("dr3_arrival_during_advance");
    for (int d = 0; d < 12; d++) begin
      c = 2 + d;
      open_context(c, 0);
      void'(send_next(0, c));
      lane_edges(1, d);
      void'(send_next(1, c));
      cycles(40);
    end
    drain(4000);
    check_counters(9'h1FF);
    case_end();

    // Neighbouring sequence numbers of one context land in one slot word from eight lanes at once.
    case_begin("dr4_neighbour_slot_entries");
    for (int round = 0; round < 4; round++) begin
      c = 20 + round;
      open_context(c, round);
      for (int p = 0; p < port_count; p++) begin
        void'(send_next(p, c));
      end
      cycles(30);
      for (int p = 0; p < port_count; p++) begin
        void'(send_next(N_PORT - 1 - p, c));
      end
      cycles(60);
    end
    drain(4000);
    check_counters(9'h1FF);
    case_end();

    // Duplicates from other lanes must free their slots, or the bank runs out.
    case_begin("dr5_duplicates_from_other_lanes");
    reg_write(REG_HOLE_TIMEOUT, 4000);
    c = 24;
    open_context(c, 2);
    h = next_seq[c];
    item = make(2, c, h + 1);
    void'(send(item));
    cycles(60);
    copy = new(item.id, 3, c, h + 1);
    void'(send(copy));
    for (int k = 0; k < 40; k++) begin
      copy = new(item.id, 4, c, h + 1);
      void'(send(copy));
    end
    while (!sources_idle()) begin
      @(posedge bclk);
    end
    cycles(60);
    void'(send(make(2, c, h)));
    next_seq[c] = h + 2;
    drain(4000);
    reg_write(REG_HOLE_TIMEOUT, 1024);
    for (int k = 0; k < 40; k++) begin
      void'(send_next(4, 25 + (k % 4)));
      wait_outstanding(4, 20);
    end
    drain(4000);
    check_counters(9'h1FF);
    case_end();

    // A late head cell that races the hole skip is either taken or stale, never misfiled.
    case_begin("dr5_late_cell_racing_skip");
    reg_write(REG_HOLE_TIMEOUT, 64);
    for (int k = 0; k < 16; k++) begin
      c = (k < 12) ? 2 + k : 8 + k;
      h = next_seq[c];
      void'(send(make(1, c, h + 1)));
      cycles(64 + k - 6);
      late = make(1, c, h);
      void'(send(late));
      late.optional = 1;
      late.alt_outcome = EV_STALE;
      late.alt_skips = 1;
      racers.push_back(late);
      next_seq[c] = h + 2;
      cycles(120);
    end
    drain(4000);
    taken = 0;
    foreach (racers[i]) begin
      taken += racers[i].released;
    end
    racers.delete();
    $display("dr5 race: the late head cell was taken in %0d of 16 trials and STALE in the rest", taken);
    reg_write(REG_HOLE_TIMEOUT, 1024);
    for (int k = 0; k < 16; k++) begin
      c = (k < 12) ? 2 + k : 8 + k;
      for (int n = 0; n < WIN; n++) begin
        void'(send_next(n % N_PORT, c));
      end
      if (k % 4 == 3) begin
        drain(4000);
      end
    end
    drain(4000);
    check_counters(9'h1FF);
    case_end();

    // Cell 132 reaches a full window in the cycles around the grant of head 100.
    case_begin("case3_full_window_at_grant");
    taken = 0;
    for (int d = 0; d < 8; d++) begin
      c = 40 + d;
      open_context(c, 0);
      h = next_seq[c];
      for (int k = 1; k < WIN; k++) begin
        void'(send(make(1 + (k % 7), c, h + k)));
      end
      cycles(200);
      void'(send(make(0, c, h)));
      lane_edges(1, d);
      late = make(1, c, h + WIN);
      late.optional = 1;
      late.alt_outcome = EV_BEYOND;
      outstanding[1]++;
      late.t_sent = $realtime;
      model.expect_cell(late);
      queue_cell(1, late);
      drain(4000);
      next_seq[c] = late.released ? h + WIN + 1 : h + WIN;
      model.head[c] = next_seq[c];
      taken += late.released;
    end
    $display("case3: the cell 32 ahead was taken in %0d of 8 trials and BEYOND in the rest", taken);
    check_counters(9'h1FF);
    case_end();

    // One cell from two lanes whose descriptors meet the arrival stage in the same or the next
    // cycles: one copy leaves and the other is counted once, on either lane.
    case_begin("p2_dup_next_cycle");
    for (int d = 0; d < 4; d++) begin
      c = 14 + d;
      open_context(c, 0);
      h = next_seq[c];
      item = make(1, c, h + 1);
      copy = new(item.id, 2, c, h + 1);
      void'(send(item));
      void'(send(copy));
      clear_queue(2);
      lane_edges(2, d);
      queue_cell(2, copy);
      cycles(60);
      void'(send(make(0, c, h)));
      next_seq[c] = h + 2;
    end
    drain(4000);
    expected_dup = model.drop_count[1][EV_DUPLICATE] + model.drop_count[2][EV_DUPLICATE];
    reg_read(REG_DROP + 8 + EV_DUPLICATE, first_dup);
    reg_read(REG_DROP + 16 + EV_DUPLICATE, second_dup);
    if (first_dup + second_dup != expected_dup) begin
      fail($sformatf("one cell from two lanes: %0d + %0d duplicates, expected %0d", first_dup, second_dup,
                     expected_dup));
    end
    model.drop_count[1][EV_DUPLICATE] = first_dup;
    model.drop_count[2][EV_DUPLICATE] = second_dup;
    for (int k = 0; k < 40; k++) begin
      void'(send_next(1 + (k % 2), 14 + (k % 4)));
      wait_outstanding(1 + (k % 2), 20);
    end
    drain(4000);
    check_counters(9'h1FF);
    case_end();

    // Seventeen cells of one context become ready at once and are granted back to back.
    case_begin("p3_one_context_back_to_back_grants");
    c = 18;
    open_context(c, 0);
    h = next_seq[c];
    for (int k = 1; k <= 16; k++) begin
      void'(send(make(k % N_PORT, c, h + k)));
    end
    cycles(120);
    void'(send(make(0, c, h)));
    next_seq[c] = h + 17;
    drain(4000);
    check_counters(9'h1FF);
    case_end();

    // One bank read back to back while its writer keeps sending.
    case_begin("case2_read_before_last_row");
    ready_mode = 1;
    ready_pct = 70;
    for (int k = 0; k < 60; k++) begin
      void'(send_next(0, 48 + (k % 16)));
      wait_outstanding(0, 20);
    end
    drain(4000);
    for (int k = 0; k < 60; k++) begin
      void'(send_next(HAIRPIN, 48 + (k % 16)));
      wait_outstanding(HAIRPIN, 40);
    end
    drain(4000);
    ready_mode = 0;
    check_counters(9'h1FF);
    case_end();

    for (int p = 0; p < port_count; p++) begin
      fixed_offset[p] = -1;
      back_to_back_pct[p] = 50;
    end
  endtask

  // Lane framing overrides for every run.
  task automatic framing_options();
    int value;
    if ($value$plusargs("b2b=%d", value)) begin
      for (int p = 0; p < port_count; p++) begin
        back_to_back_pct[p] = value;
      end
    end
    if ($value$plusargs("offset=%d", value)) begin
      for (int p = 0; p < port_count; p++) begin
        fixed_offset[p] = value;
      end
    end
  endtask

  // MAIN
  string   test_name;
  realtime watchdog_ns;
  int      seed;

  initial begin
    init();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("mutate_expect=%d", mutate_expect));
    watchdog_ns = (test_name == "ratereverse") ? 200000.0 : 100000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #0.001;
    core_period = period_a;

    for (int c = 0; c < context_count; c++) begin
      next_seq[c] = (c % 5 == 0) ? 16'hFFE0 + c : ($urandom() & 16'hFFFF);
      epoch_cell[c] = null;
    end
    for (int s = 0; s < source_count; s++) begin
      source_limit[s] = (s == HAIRPIN) ? 40 : 24;
      source_hold[s] = 0;
    end

    // The CRC check value of the nine ASCII digits guards the model's CRC.
    begin
      logic [2047:0] digits;
      digits = '0;
      digits[71:0] = "987654321";
      if (crc32_bytes(digits, 9) != 32'hCBF4_3926) begin
        fail("model CRC-32 check value");
      end
    end

    power_up();
    reg_check(REG_INFO);
    framing_options();
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "low": run_low();
      "errors": run_errors();
      "resets": run_resets();
      "rateswitch": run_rateswitch();
      "ratereverse": run_ratereverse();
      "backpressure": run_backpressure();
      "regport": run_regport();
      "ordering": run_ordering();
      "one_context": run_one_context();
      "hairpin_heavy": run_hairpin_heavy();
      "hairpin_rate": run_hairpin_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (mutate_expect == 2) begin
      model.count(0, EV_STALE);
    end
    check_all_counters();
    $display("%0d cells out, %0d core cycles, %0d errors", egress_cells, core_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

module rau_tb_directed;

  import rau_pkg::*;
  import rau_model_pkg::*;
  import rau_tb_directed_pkg::*;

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

  assign bclk = bench_low ? cclk_b : cclk_a;

  initial begin
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) begin
      period_a = period;
    end
    forever begin
      #(period_a / 2.0);
      cclk_a = ~cclk_a;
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

  initial begin
    forever begin
      #(period_r / 2.0);
      tclk = ~tclk;
    end
  end

  // Lane phases spread over one lane period
  for (genvar p = 0; p < N_PORT; p++) begin : g_lclk
    initial begin
      #(0.137 * p + 0.05);
      forever begin
        #(lane_half);
        lclk[p] = ~lclk[p];
      end
    end
  end

  // PORTS
  logic         crst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic [7:0]   lrst_n = '0;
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
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // SOURCES AND SINK
  for (genvar p = 0; p < N_PORT; p++) begin : g_lane
    rau_tb_directed_lane #(
      .LANE (p)
    ) u_lane (
      .lclk  (lclk[p]),
      .data  (fab_data[p]),
      .sb    (fab_sb[p]),
      .valid (fab_valid[p])
    );
  end

  rau_tb_directed_hairpin u_hairpin (
    .clk      (bclk),
    .hp_ready (hp_ready),
    .hp_data  (hp_data),
    .hp_sop   (hp_sop),
    .hp_valid (hp_valid)
  );

  rau_tb_directed_egress u_egress (
    .clk      (bclk),
    .crst_n   (crst_n),
    .eg_data  (eg_data),
    .eg_sop   (eg_sop),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready)
  );

  // REGISTER PORT
  localparam realtime DRIVE_DELAY = 0.05;

  task automatic reg_access(bit write, int unsigned address, logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(posedge rclk);
    #(DRIVE_DELAY);
    reg_we = write;
    reg_addr = address[9:0];
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge rclk);
      cycles++;
    end while (!reg_ack && cycles < 40);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for access to 0x%03h", address));
    end
    rdata = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge rclk);
      cycles++;
    end while (reg_ack && cycles < 40);
    if (reg_ack) begin
      fail($sformatf("reg_ack of 0x%03h stays high", address));
    end
  endtask

  task automatic reg_write(int unsigned address, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_check(int unsigned address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_access(0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%0h, expected 0x%0h", name, address, value, expected));
    end
  endtask

  task automatic drop_check(int source, int class_index, int expected);
    reg_check(REG_DROP + 8 * source + class_index, expected, $sformatf("DROP %0d,%0d", source, class_index));
  endtask

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(posedge bclk);
  endtask

  task automatic wait_sent(int settle);
    int budget;
    budget = 20000;
    while (!sources_idle() && budget > 0) begin
      @(posedge bclk);
      budget--;
    end
    if (budget == 0) begin
      fail("sources still busy");
    end
    cycles(settle);
  endtask

  task automatic wait_drained(int limit);
    int budget;
    wait_sent(0);
    budget = limit;
    while (waiting_cells() != 0 && budget > 0) begin
      cycles(16);
      budget -= 16;
    end
    if (waiting_cells() != 0) begin
      fail($sformatf("%0d cells still held after %0d cycles", waiting_cells(), limit));
      check_all_left();
    end
  endtask

  // Core reset alone for its minimum length, with the lanes idle
  task automatic core_reset();
    wait_sent(100);
    @(posedge bclk);
    #0.3;
    crst_n = 1'b0;
    #64.0;
    crst_n = 1'b1;
    cycles(64);
  endtask

  // SEQUENCE BASES
  function automatic int head_base(int ctx);
    return 16'h0100 + 256 * ctx;
  endfunction

  int next_seq [N_CTX];
  int old_head [N_CTX];

  // STALE FILTER AT FULL BANKS
  // Every port bank is filled with cells held behind a hole (HOLE_TIMEOUT 0
  // never skips), and then every lane sends one cell behind the head of each
  // context. The partition must count each as STALE, never as FULL, because
  // the stale check comes before the slot check. A copy read from the wrong
  // context, or with a bit of its head lost, misjudges the cell as not behind.
  // The first round has heads rising with the context number and the second,
  // after a core reset, falling, with complementary bits.
  function automatic int filter_head(int round, int ctx);
    return (round == 0) ? 16'h80FF + 256 * ctx : 16'h40FF + 256 * (63 - ctx);
  endfunction

  task automatic filter_round(int round);
    int head;

    for (int c = 0; c < context_count; c++) begin
      void'(send(HAIRPIN, c, filter_head(round, c) - 1));
    end
    wait_drained(4000);

    for (int p = 0; p < port_count; p++) begin
      head = filter_head(round, p);
      for (int k = 1; k < window_count; k++) begin
        void'(send(p, p, head + k));
      end
      void'(send(p, N_PORT + p, filter_head(round, N_PORT + p) + 1));
    end
    wait_sent(300);

    for (int p = 0; p < port_count; p++) begin
      for (int c = 0; c < context_count; c++) begin
        void'(send_dropped(p, c, filter_head(round, c) - 1));
      end
      void'(send_dropped(p, 2 * N_PORT + p, filter_head(round, 2 * N_PORT + p)));
    end
    wait_sent(300);

    for (int p = 0; p < port_count; p++) begin
      drop_check(p, 0, N_CTX);
      drop_check(p, 5, 1);
    end

    for (int p = 0; p < port_count; p++) begin
      void'(send(HAIRPIN, p, filter_head(round, p)));
      void'(send(HAIRPIN, N_PORT + p, filter_head(round, N_PORT + p)));
    end
    wait_drained(6000);

    reg_check(REG_SKIP_COUNT, 0, "SKIP_COUNT");
    drop_check(HAIRPIN, 0, 0);
  endtask

  task automatic test_filter();
    reg_write(REG_HOLE_TIMEOUT, 32'd0);
    filter_round(0);
    core_reset();
    forget_heads();
    reg_write(REG_HOLE_TIMEOUT, 32'd0);
    filter_round(1);
  endtask

  // LANE ERRORS AND LOST CELLS
  // Each lane sends its own contexts: lost cells among good ones, a lost first
  // arrival, a lane error, a cut cell, corrected and uncorrectable headers,
  // and lost cells that race good ones from other lanes. A lost cell advances
  // the head with no output, so no hole forms and nothing is skipped.
  task automatic test_lanes();
    int s;

    reg_write(REG_HOLE_TIMEOUT, 32'd1024);

    for (int p = 0; p < port_count; p++) begin
      s = 1000 * p + 7;
      void'(send(p, p, s));
      void'(send_crc_bad(p, p, s + 1));
      void'(send(p, p, s + 2));
      void'(send_crc_bad(p, p, s + 3));
      void'(send_crc_bad(p, p, s + 4));
      void'(send(p, p, s + 5));

      s = 1000 * p + 300;
      void'(send_crc_bad(p, 8 + p, s));
      void'(send(p, 8 + p, s + 1));

      s = 1000 * p + 500;
      void'(send(p, 16 + p, s));
      void'(send_lane_error(p, 16 + p, s + 1));
      void'(send(p, 16 + p, s + 1));
      void'(send_cut(p, 16 + p, s + 2, 128));
      void'(send(p, 16 + p, s + 2));

      s = 1000 * p + 700;
      void'(send_flipped(p, 24 + p, s, (7 * p + 3) % 64, -1));
      void'(send_flipped(p, 24 + p, s + 1, 64 + p, -1));

      s = 1000 * p + 800;
      void'(send_flipped(p, 32 + p, s, 1, 2));
      void'(send(p, 32 + p, s));
    end

    // Lost cell between a hairpin cell and a good cell from the next lane
    for (int p = 0; p < port_count; p++) begin
      s = 1000 * p + 900;
      void'(send(HAIRPIN, 40 + p, s));
    end
    wait_sent(100);
    for (int p = 0; p < port_count; p++) begin
      s = 1000 * p + 900;
      void'(send_crc_bad(p, 40 + p, s + 1));
      void'(send((p + 1) % N_PORT, 40 + p, s + 2));
    end

    // Hole at the head, later filled by a lost cell at staggered delays
    for (int p = 0; p < port_count; p++) begin
      s = 1000 * p + 950;
      void'(send(p, 48 + p, s));
      void'(send(p, 48 + p, s + 2));
    end
    wait_sent(0);
    for (int p = 0; p < port_count; p++) begin
      cycles(60);
      s = 1000 * p + 950;
      void'(send_crc_bad((p + 3) % N_PORT, 48 + p, s + 1));
    end

    wait_drained(1000);
    cycles(1200);
    reg_check(REG_SKIP_COUNT, 0, "SKIP_COUNT");
    for (int p = 0; p < port_count; p++) begin
      drop_check(p, 3, 1);
      drop_check(p, 4, 8);
      drop_check(p, 7, 2);
    end

    // A core reset clears every counter, and events counted before it on the
    // lane side must not be counted again after it.
    for (int c = 0; c < context_count; c++) begin
      old_head[c] = last_seq[c];
    end
    core_reset();
    forget_heads();
    for (int p = 0; p < port_count; p++) begin
      drop_check(p, 4, 0);
      drop_check(p, 7, 0);
    end

    // Each partition's head copies start invalid after the reset, so a copy
    // of the last cell released before it is a first arrival and leaves again.
    for (int c = 0; c < 7 * port_count; c++) begin
      void'(send(c % N_PORT, c, old_head[c]));
    end
    for (int p = 0; p < port_count; p++) begin
      void'(send_flipped(p, 56 + p, 1000 * p + 20, 64 + (p + 1) % 8, -1));
      void'(send(p, 56 + p, 1000 * p + 21));
    end
    wait_drained(2000);
    for (int p = 0; p < port_count; p++) begin
      drop_check(p, 0, 0);
      drop_check(p, 4, 0);
      drop_check(p, 7, 1);
    end
  endtask

  // EVERY CONTEXT AT EVERY CLASS
  // The egress is held while one cell of every context arrives, so all but the
  // few that the read lanes take at once must win the bit-map search. The
  // arrival order is reversed in the second pass, so every context waits in
  // one of the two.
  task automatic test_classes();
    int ctx;
    for (int k = 0; k < class_count; k++) begin
      for (int r = 0; r < context_count / 16; r++) begin
        reg_write(REG_PRIO + r, 32'h5555_5555 * k);
      end
      for (int pass = 0; pass < 2; pass++) begin
        egress_hold = 1;
        for (int i = 0; i < context_count; i++) begin
          ctx = (pass == 0) ? i : context_count - 1 - i;
          void'(send(ctx % N_SRC, ctx, next_seq[ctx]));
          next_seq[ctx]++;
        end
        wait_sent(200);
        egress_hold = 0;
        wait_drained(3000);
      end
    end
  endtask

  // LANE FIFO OVERFLOW
  // At low rate the core side drains a lane FIFO at 750 MHz, so back-to-back
  // cells on an 830 MHz lane fill it and cells lose words. Which cells are
  // lost is a matter of timing, but every cell sent must either leave or be
  // counted exactly once on its lane, as OVERFLOW or FULL. Each context uses
  // one source, so a skip never makes a later cell stale.
  task automatic test_overflow();
    int ctx;
    int total;
    int overflow;
    int cells_per_lane;
    int drop_classes;
    int step;
    logic [31:0] value;

    cells_per_lane = 40;
    drop_classes = 7;

    reg_write(REG_HOLE_TIMEOUT, 32'd64);
    reg_write(REG_RATE, 32'd1);
    value = '0;
    for (int i = 0; i < 20 && value[1:0] != 2'b10; i++) begin
      reg_access(0, REG_CLKSTAT, '0, value);
    end
    if (value[1:0] != 2'b10) begin
      fail($sformatf("CLKSTAT reads 0x%0h after the switch to low rate", value));
    end
    bench_low = 1;
    cycles(32);

    // Every arrival uses the first slot macro of its context (sequence bit 2
    // clear), so each one waits for the slot write of the one before, and the
    // hairpin adds its own arrivals. Entries 4 to 7 are never sent and are skipped.
    for (int i = 0; i < cells_per_lane; i++) begin
      step = (i / 7 < 4) ? i / 7 : i / 7 + 4;
      for (int p = 0; p < port_count; p++) begin
        ctx = 8 * (i % 7) + p;
        void'(send_maybe(p, ctx, head_base(ctx) + step));
      end
      step = (i / 8 < 4) ? i / 8 : i / 8 + 4;
      ctx = 56 + i % 8;
      void'(send_maybe(HAIRPIN, ctx, head_base(ctx) + step));
    end
    wait_sent(2000);

    for (int source = 0; source < source_count; source++) begin
      total = cells_left_from(source);
      overflow = 0;
      for (int c = 0; c < drop_classes; c++) begin
        reg_access(0, REG_DROP + 8 * source + c, '0, value);
        total += value;
        if (c == 6) begin
          overflow = value;
        end
        if (c < 5 && value != 0) begin
          fail($sformatf("DROP %0d,%0d reads %0d, expected 0", source, c, value));
        end
      end
      if (total != cells_per_lane) begin
        fail($sformatf("source %0d: %0d cells left or counted as dropped, %0d sent", source, total, cells_per_lane));
      end
      if (source < port_count && overflow == 0) begin
        fail($sformatf("lane %0d: no OVERFLOW drop, so the case did not run", source));
      end
      $display("source %0d: %0d of %0d cells left, %0d counted as OVERFLOW", source, cells_left_from(source),
               cells_per_lane, overflow);
    end
  endtask

  // WORDS OUTSIDE A CELL
  // Valid words with no start and no cell open are ignored on a lane and on
  // the hairpin, so no class counts them and the cells around them leave.
  task automatic test_stray_words();
    int s;

    for (int source = 0; source < source_count; source++) begin
      s = head_base(source);
      send_stray(source, source, s - 1, 2);
      void'(send(source, source, s));
      send_stray(source, source, s + 1, 3);
      void'(send(source, source, s + 1));
    end
    wait_drained(3000);
    for (int source = 0; source < source_count; source++) begin
      for (int c = 0; c < N_CLASS; c++) begin
        drop_check(source, c, 0);
      end
    end
  endtask

  // SATURATED COUNTERS
  // Every lane and the hairpin send 65,535 one-word cells, each cut by the
  // next start, so each lane's CRC counter and the hairpin's HDR_BAD counter
  // reach 0xFFFF exactly. Three more cuts must leave them there, a write
  // clears them, and counting resumes. The run needs about 95 us.
  localparam int SATURATED = 16'hFFFF;

  function automatic int cut_class(int source);
    return (source == HAIRPIN) ? 3 : 4;
  endfunction

  task automatic test_saturation();
    int ctx;
    realtime deadline;

    for (int source = 0; source < source_count; source++) begin
      ctx = 16 + source;
      send_burst(source, ctx, head_base(ctx), SATURATED);
      void'(send(source, ctx, head_base(ctx)));
    end
    deadline = $realtime + 100000.0;
    while (!sources_idle() && $realtime < deadline) begin
      cycles(64);
    end
    wait_sent(300);
    for (int source = 0; source < source_count; source++) begin
      drop_check(source, cut_class(source), SATURATED);
    end

    for (int source = 0; source < source_count; source++) begin
      ctx = 16 + source;
      send_burst(source, ctx, head_base(ctx) + 1, 3);
      void'(send(source, ctx, head_base(ctx) + 1));
    end
    wait_sent(300);
    for (int source = 0; source < source_count; source++) begin
      drop_check(source, cut_class(source), SATURATED);
      reg_write(REG_DROP + 8 * source + cut_class(source), 32'd0);
      drop_check(source, cut_class(source), 0);
    end

    for (int source = 0; source < source_count; source++) begin
      ctx = 16 + source;
      send_burst(source, ctx, head_base(ctx) + 2, 2);
      void'(send(source, ctx, head_base(ctx) + 2));
    end
    wait_drained(3000);
    for (int source = 0; source < source_count; source++) begin
      drop_check(source, cut_class(source), 2);
    end
  endtask

  // PRIORITY ORDER WHILE BOTH LANES ARE TAKEN
  // The egress is held and filler cells from the hairpin and lanes 6 and 7
  // fill both read lanes and both held grants, so the grant stage keeps its
  // choice while it waits. The fillers must span four banks, because a
  // started cell keeps its bank busy until its rows are issued. One cell of
  // each of six other contexts then arrives on lanes 0 to 5, so each waits in
  // its own bank. Once the egress resumes they must leave in bit-map order,
  // highest class first and the lowest context within a class, however the
  // lanes free up.
  //
  // A fault may touch a single context, and a held context that loses its
  // place is only seen when a lane frees at the wrong moment and a lower
  // context waits behind it. Round k therefore takes the contexts of ranks k
  // to k + 5 in bit-map order as rivals and the next four as fillers, so that
  // every context waits at every place of the order, and the rounds vary the
  // filler count, the release time and the gaps in eg_ready, which set how
  // long each choice is held. The lowest context can never be overtaken.
  localparam int RIVALS = 6;
  localparam int HELD_ROUNDS = 64;

  function automatic int held_class(int ctx);
    return (ctx / 3 + ctx / 16) % 4;
  endfunction

  function automatic bit held_before(int first, int second);
    if (held_class(first) != held_class(second)) begin
      return held_class(first) > held_class(second);
    end
    return first < second;
  endfunction

  int held_rank [N_CTX];                  // contexts in bit-map order

  function automatic void rank_contexts();
    int swap;
    for (int c = 0; c < context_count; c++) begin
      held_rank[c] = c;
    end
    for (int i = 0; i < context_count; i++) begin
      for (int j = i + 1; j < context_count; j++) begin
        if (held_before(held_rank[j], held_rank[i])) begin
          swap = held_rank[i];
          held_rank[i] = held_rank[j];
          held_rank[j] = swap;
        end
      end
    end
  endfunction

  function automatic int held_context(int round, int index);
    return held_rank[(round + index) % N_CTX];
  endfunction

  task automatic test_held_grant();
    logic [31:0] prio_word;
    int          rivals [RIVALS];
    int          expected [RIVALS];
    bit          rival [N_CTX];
    int          rival_count;
    int          round_count;
    int          ctx;
    int          swap;
    int          first_entry;
    int          found;

    rival_count = RIVALS;
    round_count = HELD_ROUNDS;
    rank_contexts();
    for (int r = 0; r < context_count / 16; r++) begin
      prio_word = '0;
      for (int i = 0; i < 16; i++) begin
        prio_word[2*i +: 2] = 2'(held_class(16 * r + i));
      end
      reg_write(REG_PRIO + r, prio_word);
    end

    for (int round = 0; round < round_count; round++) begin
      egress_hold = 1;
      for (int i = 0; i < 6 + round % 3; i++) begin
        ctx = held_context(round, RIVALS + i % 2);
        void'(send(HAIRPIN, ctx, next_seq[ctx]));
        next_seq[ctx]++;
      end
      for (int p = 6; p < port_count; p++) begin
        for (int i = 0; i < 2; i++) begin
          ctx = held_context(round, RIVALS + p - 4);
          void'(send(p, ctx, next_seq[ctx]));
          next_seq[ctx]++;
        end
      end
      wait_sent(100);

      for (int c = 0; c < context_count; c++) begin
        rival[c] = 0;
      end
      for (int p = 0; p < rival_count; p++) begin
        rivals[p] = held_context(round, p);
        rival[rivals[p]] = 1;
        void'(send(p, rivals[p], next_seq[rivals[p]]));
        next_seq[rivals[p]]++;
      end
      wait_sent(60 + round % 7);

      first_entry = log_count;
      egress_gap = round % 4;
      egress_hold = 0;
      wait_drained(3000);
      egress_gap = 0;

      // Expected order
      for (int p = 0; p < rival_count; p++) begin
        expected[p] = rivals[p];
      end
      for (int i = 0; i < rival_count; i++) begin
        for (int j = i + 1; j < rival_count; j++) begin
          if (held_before(expected[j], expected[i])) begin
            swap = expected[i];
            expected[i] = expected[j];
            expected[j] = swap;
          end
        end
      end

      found = 0;
      for (int i = first_entry; i < log_count; i++) begin
        if (log_ctx[i] < N_CTX && rival[log_ctx[i]] && found < rival_count) begin
          if (log_ctx[i] != expected[found]) begin
            fail($sformatf("round %0d: context %0d (class %0d) left as rival %0d, expected context %0d (class %0d)",
                           round, log_ctx[i], held_class(log_ctx[i]), found, expected[found],
                           held_class(expected[found])));
          end
          found++;
        end
      end
      if (found != rival_count) begin
        fail($sformatf("round %0d: %0d of %0d rival cells left", round, found, rival_count));
      end
    end
  endtask

  // HEAD COPIES AFTER A CORE RESET
  // One cell of every context leaves, so every partition and the hairpin keep
  // a copy of its head one past that cell. A core reset makes every copy
  // invalid, so the same cell sent again is a first arrival and must leave.
  // Nine rounds send it from a different source each time, which reaches
  // every copy of every context.
  task automatic test_reset_copies();
    for (int c = 0; c < context_count; c++) begin
      void'(send(c % N_SRC, c, head_base(c)));
    end
    wait_drained(3000);

    for (int round = 0; round < source_count; round++) begin
      core_reset();
      forget_heads();
      for (int c = 0; c < context_count; c++) begin
        void'(send((c + round) % N_SRC, c, head_base(c)));
      end
      wait_drained(3000);
      for (int source = 0; source < source_count; source++) begin
        drop_check(source, 0, 0);
      end
    end
  endtask

  // SEQUENCE
  realtime watchdog_ns;
  string   test_name;

  initial begin
    logic [31:0] value;

    init();
    for (int c = 0; c < context_count; c++) begin
      next_seq[c] = 16'h4000 + 37 * c;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "filter";
    end

    // Power-up: both resets low together for longer than their minimum
    #80.0;
    lrst_n = '1;
    #70.0;
    crst_n = 1'b1;
    rrst_n = 1'b1;
    cycles(64);
    reg_check(REG_INFO, 32'h5241_0840, "INFO");

    case (test_name)
      "filter": test_filter();
      "lanes": test_lanes();
      "classes": test_classes();
      "overflow": test_overflow();
      "stray_words": test_stray_words();
      "saturation": test_saturation();
      "held_grant": test_held_grant();
      "reset_copies": test_reset_copies();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(64);
    check_all_left();
    $display("%0d cells left the egress", log_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    watchdog_ns = $test$plusargs("test=saturation") ? 200000.0 : 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

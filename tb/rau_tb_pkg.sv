package rau_tb_pkg;

  import rau_model_pkg::*;

  rau_model model;
  rau_cell  source_queue[N_SRC][$];

  // SOURCE CONTROL
  int  word_gap_pct[N_SRC];           // chance of an idle word or cycle
  int  back_to_back_pct[N_PORT];      // chance that a cell starts in the last word of the one before
  int  fixed_offset[N_PORT];          // -1: random start offset
  bit  lane_flush[N_PORT];            // abandon the cell in progress and stay idle
  bit  hairpin_flush;
  int  outstanding[N_SRC];            // accepted cells not yet seen at the egress
  bit  source_busy[N_SRC];
  int  hairpin_pace;                  // hairpin words per 1,000 cycles, 0 for word_gap_pct
  int  hairpin_credit;                // thousandths of a word earned and not yet sent
  longint hairpin_forgone;            // thousandths not earned for want of a cell
  longint cells_delivered[N_SRC];     // whole cells whose last word has left the source
  longint lane_words[N_PORT];         // valid words driven
  longint lane_cycles[N_PORT];

  // EGRESS CONTROL AND STATISTICS
  int      ready_mode;                // 0 high, 1 random, 2 low
  int      ready_pct;
  longint  egress_beats;
  longint  egress_cells;
  bit      latency_probe;
  int      worst_first_cycles;
  int      worst_last_cycles;
  realtime core_period;

  // CLOCK PROBE
  // Kept by the probe that make sim binds into the design's clock block. The signoff bench
  // runs without it, on netlists too, so only the ratereverse run and the resets run's
  // power_up_detector_on_test_clock case use it.
  bit      probe_bound;
  bit      clock_watch;
  int      shortest_high_ps;
  int      shortest_low_ps;
  realtime rate_landed[$];           // changes of the switch's rate input
  realtime enable_changed[$];
  int      window_count[4];          // gates open at a forced reversal: old, none, new, both
  bit      reverse_armed;            // force the rate input back once it next changes
  realtime reverse_delay;
  bit      reverse_held;             // forced until the bench clears it
  logic    power_decision;           // the clock block's power-up decision, low during a power-up

  // REGISTER REQUESTS
  // The register port master serves these one at a time.
  class rau_reg_request;
    bit          write;
    logic [9:0]  address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          acked;
    bit          done;

    function new(bit write_in, int unsigned address_in, logic [31:0] wdata_in);
      write = write_in;
      address = address_in[9:0];
      wdata = wdata_in;
      rdata = '0;
      acked = 0;
      done = 0;
    endfunction
  endclass

  rau_reg_request reg_queue[$];

  // Loop bounds held in variables keep the simulator from unrolling the bench's loops.
  int  context_count;
  int  source_count;
  int  class_count;
  int  port_count;

  bit  released_id[int];

  // RESULT
  int  errors;
  int  mutate_expect;                // 1: one expected bit wrong, 2: one expected drop too many
  int  next_id;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void init();
    context_count = N_CTX;
    source_count = N_SRC;
    class_count = N_CLASS;
    port_count = N_PORT;
    model = new();
    for (int s = 0; s < source_count; s++) begin
      clear_queue(s);
      word_gap_pct[s] = 0;
      outstanding[s] = 0;
      source_busy[s] = 0;
      cells_delivered[s] = 0;
    end
    for (int p = 0; p < port_count; p++) begin
      lane_words[p] = 0;
      lane_cycles[p] = 0;
    end
    hairpin_pace = 0;
    hairpin_credit = 0;
    hairpin_forgone = 0;
    reg_queue.delete();
    released_id.delete();
    for (int p = 0; p < port_count; p++) begin
      back_to_back_pct[p] = 50;
      fixed_offset[p] = -1;
      lane_flush[p] = 0;
    end
    hairpin_flush = 0;
    clock_watch = 0;
    shortest_high_ps = 1000000;
    shortest_low_ps = 1000000;
    reverse_armed = 0;
    reverse_held = 0;
    ready_mode = 0;
    ready_pct = 100;
    egress_beats = 0;
    egress_cells = 0;
    latency_probe = 0;
    worst_first_cycles = 0;
    worst_last_cycles = 0;
    errors = 0;
    mutate_expect = 0;
    next_id = 1;
  endfunction

  // Whole-element assignments: the simulator loses a push_back to an element of an array of
  // queues picked by a variable index inside nested functions.
  function automatic void queue_cell(int src, rau_cell item);
    source_queue[src] = {source_queue[src], item};
  endfunction

  function automatic void clear_queue(int src);
    source_queue[src] = {};
  endfunction

  function automatic int ceil_cycles(realtime span);
    int cycles;
    cycles = int'(span / core_period);
    if (cycles * core_period < span - 0.001) begin
      cycles++;
    end
    return cycles;
  endfunction

  // An optional cell that did not leave counts its alternative outcome, and the skips that its
  // absence implies once a later cell of its context has left.
  function automatic void give_up(rau_cell item, bit passed_over);
    if (item.alt_outcome < N_CLASS) begin
      model.count(item.src, item.alt_outcome);
    end
    if (passed_over) begin
      model.skip_count += item.alt_skips;
    end
    if (item.outcome == OUT_ACCEPT) begin
      outstanding[item.src]--;
    end
    item.outcome = item.alt_outcome;
  endfunction

  // SCOREBOARD
  function automatic void check_egress(logic [2047:0] data, realtime t_first, realtime t_last);
    int ctx;
    int seq;
    int id;
    int found;
    int skipped;
    rau_cell item;
    logic [2047:0] expected;

    ctx = data[6:0];
    seq = data[23:8];
    id = data[72 +: 32];
    egress_cells++;
    if (ctx >= N_CTX) begin
      fail($sformatf("egress cell with context %0d", ctx));
      return;
    end

    found = -1;
    foreach (model.release_queue[ctx][i]) begin
      if (model.release_queue[ctx][i].id == id) begin
        found = i;
        break;
      end
      if (!model.release_queue[ctx][i].optional) begin
        break;
      end
    end
    // A cell behind holes may leave once the unit has skipped them, which it may do no
    // earlier than one hole timeout per skip after the cell was handed to its source.
    if (found < 0 && !released_id.exists(id)) begin
      foreach (model.window[ctx][e]) begin
        if (model.window[ctx][e] != null && model.window[ctx][e].id == id) begin
          item = model.window[ctx][e];
        end
      end
      if (item != null) begin
        skipped = model.skip_to(ctx, id);
        if (skipped > 0 && t_first - item.t_sent < skipped * model.hole_timeout * core_period) begin
          fail($sformatf("ctx %0d skipped %0d holes to seq %0d within %0.1f ns of its send", ctx, skipped, seq,
                         t_first - item.t_sent));
        end
        if (skipped > 0 && model.release_queue[ctx].size() != 0 && model.release_queue[ctx][0].id == id) begin
          found = 0;
        end
      end
    end
    if (found < 0) begin
      if (released_id.exists(id)) begin
        fail($sformatf("cell ctx %0d seq %0d id %0d released a second time", ctx, seq, id));
      end else if (model.release_queue[ctx].size() == 0) begin
        fail($sformatf("unexpected cell ctx %0d seq %0d id %0d, nothing expected before it", ctx, seq, id));
      end else begin
        fail($sformatf("cell ctx %0d seq %0d id %0d out of order, expected seq %0d id %0d", ctx, seq, id,
                       model.release_queue[ctx][0].seq, model.release_queue[ctx][0].id));
      end
      return;
    end
    for (int i = 0; i < found; i++) begin
      give_up(model.release_queue[ctx].pop_front(), 1);
    end
    item = model.release_queue[ctx].pop_front();

    expected = item.expect_data;
    if (mutate_expect == 1 && egress_cells == 1) begin
      expected[300] = ~expected[300];
    end
    if (data !== expected) begin
      for (int b = 0; b < 8 * port_count * 4; b++) begin
        if (data[8*b +: 8] !== expected[8*b +: 8]) begin
          fail($sformatf("cell ctx %0d seq %0d id %0d byte %0d is %02h, expected %02h", ctx, seq, id, b,
                         data[8*b +: 8], expected[8*b +: 8]));
          break;
        end
      end
    end

    item.released = 1;
    released_id[id] = 1;
    item.t_first_out = t_first;
    item.t_last_out = t_last;
    outstanding[item.src]--;
    if (latency_probe && item.src != HAIRPIN && item.t_last > 0) begin
      if (ceil_cycles(t_first - item.t_last) > worst_first_cycles) begin
        worst_first_cycles = ceil_cycles(t_first - item.t_last);
      end
      if (ceil_cycles(t_last - item.t_last) > worst_last_cycles) begin
        worst_last_cycles = ceil_cycles(t_last - item.t_last);
      end
    end
  endfunction

  // Cells that the model still expects, optional ones aside.
  function automatic int expected_left();
    int left;
    left = 0;
    for (int c = 0; c < context_count; c++) begin
      foreach (model.release_queue[c][i]) begin
        if (!model.release_queue[c][i].optional) begin
          left++;
        end
      end
    end
    return left;
  endfunction

  function automatic bit sources_idle();
    for (int s = 0; s < source_count; s++) begin
      if (source_queue[s].size() != 0 || source_busy[s]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Optional cells still queued once everything else has left never will.
  function automatic void give_up_all();
    for (int c = 0; c < context_count; c++) begin
      while (model.release_queue[c].size() != 0 && model.release_queue[c][0].optional) begin
        give_up(model.release_queue[c].pop_front(), 0);
      end
    end
  endfunction

endpackage

package rau_tb_directed_pkg;

  import rau_pkg::*;
  import rau_model_pkg::*;

  localparam int QUEUE_DEPTH = 512;
  localparam int LOG_DEPTH   = 4096;

  // What the egress may show of a cell
  localparam int MUST_LEAVE = 0;
  localparam int NEVER      = 1;
  localparam int MAY_LEAVE  = 2;

  // What a queue entry puts on the wire
  localparam int SHAPE_CELL  = 0;   // one cell, start on its first word
  localparam int SHAPE_STRAY = 1;   // words with no start, outside any cell
  localparam int SHAPE_BURST = 2;   // the cell's first word again and again, each with a start

  // SOURCE QUEUES
  // Fixed rings with one writer (the test) and one reader (the driver) keep the
  // simulator away from queues of arrays.
  logic [2047:0] wire_data [N_SRC][QUEUE_DEPTH];
  int            wire_bytes [N_SRC][QUEUE_DEPTH];   // bytes on the wire, below 256 for a cut cell
  bit            wire_error [N_SRC][QUEUE_DEPTH];   // lane error flag on the cell's middle word
  int            wire_shape [N_SRC][QUEUE_DEPTH];
  int            queue_in [N_SRC];
  int            queue_out [N_SRC];
  bit            source_busy [N_SRC];

  // EXPECTATIONS
  logic [2047:0] expect_data [int];
  int            expect_kind [int];
  int            left_count [int];
  int            cell_source [int];
  int            next_tag;

  // EGRESS LOG
  int            log_ctx [LOG_DEPTH];
  int            log_seq [LOG_DEPTH];
  int            log_tag [LOG_DEPTH];
  longint        log_cycle [LOG_DEPTH];
  int            log_count;
  int            last_seq [N_CTX];
  bit            last_valid [N_CTX];

  // Loop bounds held in variables keep the simulator from unrolling the loops.
  int            context_count;
  int            source_count;
  int            port_count;
  int            window_count;
  int            class_count;
  int            payload_end;

  bit            egress_hold;
  int            egress_gap;                         // cycles with eg_ready low after each high one
  longint        core_cycle;
  int            errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void init();
    context_count = N_CTX;
    source_count = N_SRC;
    port_count = N_PORT;
    window_count = WIN;
    class_count = 4;
    payload_end = 252;
    for (int s = 0; s < source_count; s++) begin
      queue_in[s] = 0;
      queue_out[s] = 0;
      source_busy[s] = 0;
    end
    for (int c = 0; c < context_count; c++) begin
      last_valid[c] = 0;
      last_seq[c] = 0;
    end
    expect_data.delete();
    cell_source.delete();
    expect_kind.delete();
    left_count.delete();
    next_tag = 1;
    log_count = 0;
    egress_hold = 0;
    egress_gap = 0;
    core_cycle = 0;
    errors = 0;
  endfunction

  // CELL BUILDING
  // Header bits 55:24 carry a tag that names the cell at the egress.
  function automatic logic [2047:0] make_cell(int tag, int ctx, int seq);
    logic [2047:0] data;
    logic [63:0]   header;
    logic [31:0]   word;
    header = {8'h00, tag[31:0], seq[15:0], 1'b0, ctx[6:0]};
    data = '0;
    data[63:0] = header;
    data[71:64] = secded_check(header);
    for (int i = 9; i < payload_end; i++) begin
      word = mix32(tag * 263 + i);
      data[8*i +: 8] = word[7:0];
    end
    data[2016 +: 32] = crc32_bytes(data, 252);
    return data;
  endfunction

  function automatic int tag_of(logic [2047:0] data);
    return int'(data[55:24]);
  endfunction

  // SENDING
  function automatic void push(int src, logic [2047:0] data, int bytes, bit lane_error, int shape = SHAPE_CELL);
    int index;
    cell_source[tag_of(data)] = src;
    if (queue_in[src] - queue_out[src] >= QUEUE_DEPTH) begin
      fail($sformatf("source %0d queue overflow in the bench", src));
      return;
    end
    index = queue_in[src] % QUEUE_DEPTH;
    wire_data[src][index] = data;
    wire_bytes[src][index] = bytes;
    wire_error[src][index] = lane_error;
    wire_shape[src][index] = shape;
    queue_in[src]++;
  endfunction

  function automatic void expect_cell(logic [2047:0] data, int kind);
    int tag;
    tag = tag_of(data);
    expect_data[tag] = data;
    expect_kind[tag] = kind;
    left_count[tag] = 0;
  endfunction

  // A good cell that must leave
  function automatic int send(int src, int ctx, int seq);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, MUST_LEAVE);
    push(src, data, 256, 0);
    return tag;
  endfunction

  // A cell that must never leave: stale, full, duplicate or beyond the window
  function automatic int send_dropped(int src, int ctx, int seq);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, NEVER);
    push(src, data, 256, 0);
    return tag;
  endfunction

  // A good cell whose fate the timing decides
  function automatic int send_maybe(int src, int ctx, int seq);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, MAY_LEAVE);
    push(src, data, 256, 0);
    return tag;
  endfunction

  function automatic int cells_left_from(int src);
    int count;
    count = 0;
    foreach (cell_source[tag]) begin
      if (cell_source[tag] == src) begin
        count += left_count[tag];
      end
    end
    return count;
  endfunction

  // Payload byte inverted after the CRC: a lost cell on a lane
  function automatic int send_crc_bad(int src, int ctx, int seq);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, NEVER);
    data[8*100 +: 8] = ~data[8*100 +: 8];
    push(src, data, 256, 0);
    return tag;
  endfunction

  function automatic int send_lane_error(int src, int ctx, int seq);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, NEVER);
    push(src, data, 256, 1);
    return tag;
  endfunction

  // A cell cut short by the next start on its lane
  function automatic int send_cut(int src, int ctx, int seq, int bytes);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, NEVER);
    push(src, data, bytes, 0);
    return tag;
  endfunction

  // Header or check bits inverted on the wire, CRC over the bytes as sent. One
  // flip is corrected and the cell leaves with its header restored; two are not.
  function automatic int send_flipped(int src, int ctx, int seq, int first_bit, int second_bit);
    logic [2047:0] data;
    logic [2047:0] sent;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    sent = data;
    sent[first_bit] = ~sent[first_bit];
    if (second_bit >= 0) begin
      sent[second_bit] = ~sent[second_bit];
    end
    sent[2016 +: 32] = crc32_bytes(sent, 252);
    data[71:64] = sent[71:64];
    data[2016 +: 32] = sent[2016 +: 32];
    expect_cell(data, (second_bit >= 0) ? NEVER : MUST_LEAVE);
    push(src, sent, 256, 0);
    return tag;
  endfunction

  // Words that belong to no cell: the first bytes of a good cell, sent with no start
  function automatic void send_stray(int src, int ctx, int seq, int words);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, NEVER);
    push(src, data, words * ((src == HAIRPIN) ? 32 : 16), 0, SHAPE_STRAY);
  endfunction

  // Cells of one word each, every one cut by the next start
  function automatic void send_burst(int src, int ctx, int seq, int words);
    logic [2047:0] data;
    int tag;
    tag = next_tag++;
    data = make_cell(tag, ctx, seq);
    expect_cell(data, NEVER);
    push(src, data, words * ((src == HAIRPIN) ? 32 : 16), 0, SHAPE_BURST);
  endfunction

  function automatic bit sources_idle();
    for (int s = 0; s < source_count; s++) begin
      if (queue_in[s] != queue_out[s] || source_busy[s]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int waiting_cells();
    int count;
    count = 0;
    foreach (expect_kind[tag]) begin
      if (expect_kind[tag] == MUST_LEAVE && left_count[tag] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // SCOREBOARD
  function automatic void check_egress(logic [2047:0] data);
    int ctx;
    int seq;
    int tag;
    int distance;
    ctx = data[6:0];
    seq = data[23:8];
    tag = tag_of(data);
    if (!expect_kind.exists(tag)) begin
      fail($sformatf("egress cell with unknown tag %0d (ctx %0d seq %0d)", tag, ctx, seq));
      return;
    end
    if (expect_kind[tag] == NEVER) begin
      fail($sformatf("cell tag %0d ctx %0d seq %0d left, but must be dropped", tag, ctx, seq));
    end
    if (data !== expect_data[tag]) begin
      fail($sformatf("cell tag %0d ctx %0d seq %0d left with wrong data", tag, ctx, seq));
    end
    left_count[tag]++;
    if (left_count[tag] > 1) begin
      fail($sformatf("cell tag %0d ctx %0d seq %0d left twice", tag, ctx, seq));
    end
    if (ctx < N_CTX) begin
      distance = (seq - last_seq[ctx]) & 16'hFFFF;
      if (last_valid[ctx] && (distance == 0 || distance >= 32768)) begin
        fail($sformatf("ctx %0d seq %0d left after seq %0d", ctx, seq, last_seq[ctx]));
      end
      last_seq[ctx] = seq;
      last_valid[ctx] = 1;
    end
    if (log_count < LOG_DEPTH) begin
      log_ctx[log_count] = ctx;
      log_seq[log_count] = seq;
      log_tag[log_count] = tag;
      log_cycle[log_count] = core_cycle;
      log_count++;
    end
  endfunction

  // A core reset forgets every head, so numbering may restart anywhere
  function automatic void forget_heads();
    for (int c = 0; c < context_count; c++) begin
      last_valid[c] = 0;
    end
  endfunction

  function automatic void check_all_left();
    foreach (expect_kind[tag]) begin
      if (expect_kind[tag] == MUST_LEAVE && left_count[tag] == 0) begin
        fail($sformatf("cell tag %0d ctx %0d seq %0d never left", tag,
                       int'(expect_data[tag][6:0]), int'(expect_data[tag][23:8])));
      end
    end
  endfunction

endpackage

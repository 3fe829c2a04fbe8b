package rau_model_pkg;

  // SIZES AND CLASSES
  // Set from the specification and not taken from the design's package, so that the bench also
  // runs on a netlist; the register INFO read at power-up confirms N_CTX and N_PORT.
  localparam int N_CTX   = 64;
  localparam int N_PORT  = 8;
  localparam int WIN     = 32;
  localparam int N_CLASS = 8;

  localparam int EV_STALE     = 0;
  localparam int EV_DUPLICATE = 1;
  localparam int EV_BEYOND    = 2;
  localparam int EV_HDR_BAD   = 3;
  localparam int EV_CRC       = 4;
  localparam int EV_FULL      = 5;
  localparam int EV_OVERFLOW  = 6;
  localparam int EV_HDR_CORR  = 7;

  // OUTCOMES
  // A drop outcome is the class number of the counter that it increments.
  localparam int OUT_ACCEPT = 8;
  localparam int OUT_LOST   = 9;    // header good, CRC bad: counted as CRC, advances the head
  localparam int OUT_NONE   = 10;   // dropped without a count (reset flush)

  localparam int N_SRC      = N_PORT + 1;
  localparam int HAIRPIN    = N_PORT;

  // REGISTER MAP
  localparam int unsigned REG_INFO         = 10'h000;
  localparam int unsigned REG_RATE         = 10'h001;
  localparam int unsigned REG_CLKSTAT      = 10'h002;
  localparam int unsigned REG_HOLE_TIMEOUT = 10'h003;
  localparam int unsigned REG_SKIP_COUNT   = 10'h004;
  localparam int unsigned REG_PRIO         = 10'h010;
  localparam int unsigned REG_DROP         = 10'h100;
  localparam int          N_PRIO_REG       = N_CTX / 16;

  // HEADER SEC-DED
  // Data bits 0 to 55 take the weight-3 columns in increasing order, 56 to 63 the first weight-5 columns.
  function automatic logic [7:0] secded_column(int bit_index);
    int weight;
    int seen;
    weight = (bit_index < 56) ? 3 : 5;
    seen = (bit_index < 56) ? bit_index : bit_index - 56;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == weight) begin
        if (seen == 0) begin
          return value[7:0];
        end
        seen--;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] secded_check(logic [63:0] header);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (header[i]) begin
        check ^= secded_column(i);
      end
    end
    return check;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(logic [63:0] header, logic [7:0] check, output logic [63:0] fixed);
    logic [7:0] syndrome;
    fixed = header;
    syndrome = check ^ secded_check(header);
    if (syndrome == 8'h00) begin
      return 0;
    end
    if ($countones(syndrome) == 1) begin
      return 1;
    end
    for (int i = 0; i < 64; i++) begin
      if (secded_column(i) == syndrome) begin
        fixed[i] = ~fixed[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // CRC-32
  // IEEE 802.3, reflected, as zlib computes it.
  function automatic logic [31:0] crc32_bytes(logic [2047:0] data, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, data[8*i +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = (x ^ (x >> 16)) * 32'h85EB_CA6B;
    x = (x ^ (x >> 13)) * 32'hC2B2_AE35;
    return x ^ (x >> 16);
  endfunction

  // CELL
  class rau_cell;
    int          id;
    int          src;
    int          ctx;                // context as sent in the header (before any injected flip)
    int          seq;
    logic [2047:0] sent;             // bytes as they leave the bench
    logic [2047:0] expect_data;      // bytes expected at the egress
    int          header_flips[$];    // header bit positions 0..71 flipped on the wire
    bit          crc_bad;
    bit          lane_error;
    int          truncate_bytes;     // nonzero: the cell stops after this many bytes
    int          outcome;
    bit          optional;           // may or may not leave the egress
    int          alt_outcome;        // for an optional cell: its class if it never leaves
    int          alt_skips;          // hole skips that its absence implies
    bit          released;
    realtime     t_sent;             // handed to its source
    realtime     t_last;             // lane edge that samples the last word
    realtime     t_first_out;
    realtime     t_last_out;

    function new(int id_in, int src_in, int ctx_in, int seq_in);
      id = id_in;
      src = src_in;
      ctx = ctx_in;
      seq = seq_in & 16'hFFFF;
      crc_bad = 0;
      lane_error = 0;
      truncate_bytes = 0;
      outcome = OUT_ACCEPT;
      optional = 0;
      alt_outcome = OUT_NONE;
      alt_skips = 0;
      released = 0;
      t_last = 0;
      build();
    endfunction

    function void build();
      logic [63:0] header;
      logic [31:0] word;
      logic [31:0] spare;
      word = mix32(id);
      spare = mix32(~id);
      header = {spare[7:0], word, seq[15:0], 1'b0, ctx[6:0]};
      expect_data = '0;
      expect_data[63:0] = header;
      expect_data[71:64] = secded_check(header);
      for (int i = 9; i < 252; i++) begin
        if (i < 13) begin
          expect_data[8*i +: 8] = id[8*(i-9) +: 8];
        end else begin
          word = mix32(id * 263 + i);
          expect_data[8*i +: 8] = word[7:0];
        end
      end
      expect_data[2016 +: 32] = crc32_bytes(expect_data, 252);
      sent = expect_data;
    endfunction

    // Flip header or check bits on the wire and recompute the CRC over the bytes as sent.
    function void flip_header(int bit_index);
      header_flips.push_back(bit_index);
      sent[bit_index] = ~sent[bit_index];
      sent[2016 +: 32] = crc32_bytes(sent, 252);
      expect_data[71:64] = sent[71:64];
      expect_data[2016 +: 32] = sent[2016 +: 32];
    endfunction

    // Corrupt a payload byte and keep the old CRC; the hairpin passes such a cell on.
    function void corrupt_payload(int byte_index);
      crc_bad = 1;
      sent[8*byte_index +: 8] = ~sent[8*byte_index +: 8];
      if (src == HAIRPIN) begin
        expect_data = sent;
      end
    endfunction

    // Header context as the unit reads it, after correction; -1 for an uncorrectable header.
    function int header_state(output int ctx_read, output int seq_read);
      logic [63:0] fixed;
      int state;
      state = secded_decode(sent[63:0], sent[71:64], fixed);
      ctx_read = fixed[6:0];
      seq_read = fixed[23:8];
      return state;
    endfunction
  endclass

  // SEQUENCE STATE AND COUNTERS
  class rau_model;
    int       head[N_CTX];
    bit       head_valid[N_CTX];
    rau_cell  window[N_CTX][WIN];       // accepted, not yet released
    bit       window_lost[N_CTX][WIN];
    bit       window_used[N_CTX][WIN];
    bit       rearm_armed[N_CTX];
    bit       floor_valid[N_CTX];       // head kept as a floor by a re-arm
    rau_cell  release_queue[N_CTX][$];  // expected egress order per context
    int       drop_count[N_SRC][N_CLASS];
    int       skip_count;
    int       hole_timeout;
    logic [31:0] prio[N_PRIO_REG];
    int       rate;

    function new();
      rate = 0;
      core_reset();
    endfunction

    // A core reset keeps the rate mode, and the bench tracks what a power-up resets.
    function void core_reset();
      for (int c = 0; c < N_CTX; c++) begin
        head[c] = 0;
        head_valid[c] = 0;
        rearm_armed[c] = 0;
        floor_valid[c] = 0;
        for (int e = 0; e < WIN; e++) begin
          window[c][e] = null;
          window_lost[c][e] = 0;
          window_used[c][e] = 0;
        end
        release_queue[c].delete();
      end
      for (int s = 0; s < N_SRC; s++) begin
        for (int k = 0; k < N_CLASS; k++) begin
          drop_count[s][k] = 0;
        end
      end
      skip_count = 0;
      hole_timeout = 1024;
      for (int k = 0; k < N_PRIO_REG; k++) begin
        prio[k] = '0;
      end
    endfunction

    function void power_up();
      rate = 0;
      core_reset();
    endfunction

    function void count(int src, int class_index);
      drop_count[src][class_index]++;
    endfunction

    function bit window_empty(int c);
      for (int e = 0; e < WIN; e++) begin
        if (window_used[c][e]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Header and CRC checks of the partition or hairpin input.
    function int classify_input(rau_cell item, output int ctx_read, output int seq_read);
      int state;
      if (item.lane_error || item.truncate_bytes != 0) begin
        count(item.src, EV_CRC);
        return EV_CRC;
      end
      state = item.header_state(ctx_read, seq_read);
      if (state == 2 || ctx_read >= N_CTX) begin
        count(item.src, EV_HDR_BAD);
        return EV_HDR_BAD;
      end
      if (state == 1) begin
        count(item.src, EV_HDR_CORR);
      end
      if (item.crc_bad && item.src != HAIRPIN) begin
        count(item.src, EV_CRC);
        return OUT_LOST;
      end
      return OUT_ACCEPT;
    endfunction

    // Sequence checks of the arrival stage, in the order the bench applies arrivals.
    function int arrive(rau_cell item);
      int ctx_read;
      int seq_read;
      int result;
      int distance;
      int entry;
      result = classify_input(item, ctx_read, seq_read);
      if (result != OUT_ACCEPT && result != OUT_LOST) begin
        item.outcome = result;
        return result;
      end
      entry = seq_read % WIN;
      if (!head_valid[ctx_read] && floor_valid[ctx_read] && ((seq_read - head[ctx_read]) & 16'hFFFF) >= 32768) begin
        count(item.src, EV_STALE);
        item.outcome = EV_STALE;
        return EV_STALE;
      end
      if (!head_valid[ctx_read]) begin
        head[ctx_read] = seq_read;
        floor_valid[ctx_read] = 0;
        head_valid[ctx_read] = 1;
        rearm_armed[ctx_read] = 0;
      end
      distance = (seq_read - head[ctx_read]) & 16'hFFFF;
      if (distance >= 32768) begin
        count(item.src, EV_STALE);
        item.outcome = EV_STALE;
        return EV_STALE;
      end
      if (distance >= WIN) begin
        if (window_empty(ctx_read)) begin
          rearm_armed[ctx_read] = 1;
        end
        count(item.src, EV_BEYOND);
        item.outcome = EV_BEYOND;
        return EV_BEYOND;
      end
      if (window_used[ctx_read][entry]) begin
        count(item.src, EV_DUPLICATE);
        item.outcome = EV_DUPLICATE;
        return EV_DUPLICATE;
      end
      window_used[ctx_read][entry] = 1;
      window_lost[ctx_read][entry] = (result == OUT_LOST);
      window[ctx_read][entry] = item;
      rearm_armed[ctx_read] = 0;
      item.outcome = result;
      advance(ctx_read);
      return result;
    endfunction

    function void advance(int c);
      int entry;
      while (head_valid[c]) begin
        entry = head[c] % WIN;
        if (!window_used[c][entry]) begin
          break;
        end
        if (!window_lost[c][entry]) begin
          release_queue[c].push_back(window[c][entry]);
        end
        window_used[c][entry] = 0;
        window_lost[c][entry] = 0;
        window[c][entry] = null;
        head[c] = (head[c] + 1) & 16'hFFFF;
      end
    endfunction

    // Hole skips and re-arms once the bench has waited out the hole timeout.
    // Returns the number of skips, each of which costs the design one more timeout.
    function int settle();
      int skips;
      skips = 0;
      if (hole_timeout == 0) begin
        return 0;
      end
      for (int c = 0; c < N_CTX; c++) begin
        if (head_valid[c] && window_empty(c) && rearm_armed[c]) begin
          head_valid[c] = 0;
          floor_valid[c] = 1;
          rearm_armed[c] = 0;
        end
        while (head_valid[c] && !window_empty(c)) begin
          head[c] = (head[c] + 1) & 16'hFFFF;
          skip_count++;
          skips++;
          advance(c);
        end
      end
      return skips;
    endfunction

    // Skips the holes in front of an accepted cell that the unit has released; returns the
    // number of skips, or -1 when the cell is not waiting behind holes.
    function int skip_to(int c, int id);
      int skips;
      int entry;
      entry = -1;
      for (int e = 0; e < WIN; e++) begin
        if (window_used[c][e] && window[c][e] != null && window[c][e].id == id) begin
          entry = e;
        end
      end
      if (entry < 0 || !head_valid[c] || hole_timeout == 0) begin
        return -1;
      end
      skips = 0;
      while ((head[c] + skips) % WIN != entry) begin
        if (window_used[c][(head[c] + skips) % WIN]) begin
          return -1;
        end
        skips++;
      end
      head[c] = (head[c] + skips) & 16'hFFFF;
      skip_count += skips;
      advance(c);
      return skips;
    endfunction

    // Hole skips pending for one context.
    function int holes(int c);
      int count_holes;
      int h;
      count_holes = 0;
      if (!head_valid[c] || window_empty(c)) begin
        return 0;
      end
      h = head[c];
      for (int k = 0; k < WIN; k++) begin
        if (window_used[c][(h + k) % WIN]) begin
          break;
        end
        count_holes++;
      end
      return count_holes;
    endfunction

    // Expects a cell at the end of its context's release order without judging it.
    function void expect_cell(rau_cell item);
      release_queue[item.ctx].push_back(item);
    endfunction

    // REGISTERS
    function logic [31:0] reg_expect(int unsigned address, int clkstat);
      int s;
      int k;
      if (address == REG_INFO) begin
        return {16'h5241, 8'(N_PORT), 8'(N_CTX)};
      end
      if (address == REG_RATE) begin
        return {31'h0, 1'(rate)};
      end
      if (address == REG_CLKSTAT) begin
        return {30'h0, 2'(clkstat)};
      end
      if (address == REG_HOLE_TIMEOUT) begin
        return {16'h0, 16'(hole_timeout)};
      end
      if (address == REG_SKIP_COUNT) begin
        return {16'h0, 16'((skip_count > 65535) ? 65535 : skip_count)};
      end
      if (address >= REG_PRIO && address < REG_PRIO + N_PRIO_REG) begin
        return prio[address - REG_PRIO];
      end
      if (address >= REG_DROP && address < REG_DROP + 8 * N_SRC) begin
        s = (address - REG_DROP) / 8;
        k = (address - REG_DROP) % 8;
        return {16'h0, 16'((drop_count[s][k] > 65535) ? 65535 : drop_count[s][k])};
      end
      return 32'h0;
    endfunction

    function void reg_write(int unsigned address, logic [31:0] data);
      if (address == REG_RATE) begin
        rate = data[0];
      end else if (address == REG_HOLE_TIMEOUT) begin
        hole_timeout = data[15:0];
      end else if (address == REG_SKIP_COUNT) begin
        skip_count = 0;
      end else if (address >= REG_PRIO && address < REG_PRIO + N_PRIO_REG) begin
        prio[address - REG_PRIO] = data;
      end else if (address >= REG_DROP && address < REG_DROP + 8 * N_SRC) begin
        drop_count[(address - REG_DROP) / 8][(address - REG_DROP) % 8] = 0;
      end
    endfunction

    function int priority_class(int c);
      logic [31:0] word;
      word = prio[c / 16];
      return word[2 * (c % 16) +: 2];
    endfunction
  endclass

endpackage

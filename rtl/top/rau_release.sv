// Release engine: arrival checks, context heads, bit-map arbitration and head advance.
module rau_release
  import rau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // FABRIC DESCRIPTORS
  input  logic [N_PORT-1:0]                 fa_valid,
  input  logic [N_PORT-1:0][CTX_W-1:0]      fa_ctx,
  input  logic [N_PORT-1:0][SEQ_W-1:0]      fa_seq,
  input  logic [N_PORT-1:0][SLOT_W-1:0]     fa_slot,
  input  logic [N_PORT-1:0]                 fa_lost,

  // HAIRPIN DESCRIPTORS
  input  logic                              ha_valid,
  input  logic [CTX_W-1:0]                  ha_ctx,
  input  logic [SEQ_W-1:0]                  ha_seq,
  input  logic                              ha_bank,
  input  logic [SLOT_W-1:0]                 ha_slot,

  // SLOT FREES
  output logic [N_PORT-1:0]                 fr_valid,
  output logic [N_PORT-1:0][SLOT_W-1:0]     fr_slot,
  output logic                              hf_valid,
  output logic                              hf_bank,
  output logic [SLOT_W-1:0]                 hf_slot,

  // HEAD BROADCAST
  output logic                              hd_valid,
  output logic [CTX_W-1:0]                  hd_ctx,
  output logic [SEQ_W-1:0]                  hd_seq,

  // REGISTERS AND EVENTS
  input  logic [N_PORT-1:0]                 bw_urgent,
  input  logic [2*N_CTX-1:0]                prio,
  input  logic [15:0]                       hole_timeout,
  output logic [N_PORT:0]                   rel_ev_stale,
  output logic [N_PORT:0]                   rel_ev_dup,
  output logic [N_PORT:0]                   rel_ev_beyond,
  output logic                              rel_skip,

  // LANES
  output logic                              gr_valid,
  output logic                              gr_lane,
  output logic [BANK_W-1:0]                 gr_bank,
  output logic [SLOT_W-1:0]                 gr_slot,
  input  logic [1:0]                        lane_free,
  input  logic [N_BANK-1:0]                 bank_busy,
  input  logic [1:0]                        done_valid,
  input  logic [1:0][BANK_W-1:0]            done_bank,
  input  logic [1:0][SLOT_W-1:0]            done_slot,

  // ARRIVAL WINDOWS, STREAM 0 FABRIC AND 1 HAIRPIN
  output logic [1:0]                        win_ren,
  output logic [1:0][CTX_W-1:0]             win_raddr,
  input  logic [1:0][2*WIN-1:0]             win_rdata,
  output logic [1:0]                        win_wen,
  output logic [1:0][CTX_W-1:0]             win_waddr,
  output logic [1:0][2*WIN-1:0]             win_wdata,
  output logic [1:0][2*WIN-1:0]             win_wmask,

  // SLOT ENTRIES, STREAM BY MACRO
  output logic [1:0][1:0]                   sl_ce,
  output logic [1:0][1:0]                   sl_we,
  output logic [1:0][1:0][CTX_W+1:0]        sl_addr,
  output logic [1:0][1:0][63:0]             sl_wd,
  input  logic [1:0][1:0][63:0]             sl_rd
);

  localparam int ENT_W = $clog2(WIN);
  localparam int N_SRC = N_PORT + 1;
  localparam int FA_W  = CTX_W + SEQ_W + SLOT_W + 1;
  localparam int HA_W  = CTX_W + SEQ_W + 1 + SLOT_W;
  localparam int SLA_W = CTX_W + 2;

  localparam logic [1:0] OP_ARRIVAL = 2'd0;
  localparam logic [1:0] OP_ADVANCE = 2'd1;
  localparam logic [1:0] OP_LOST    = 2'd2;
  localparam logic [1:0] OP_TIMER   = 2'd3;

  // Distance (seq - head) mod 2^16 as behind, beyond, in window, at head.
  function automatic logic [3:0] classify(input logic [SEQ_W-1:0] distance);
    classify[3] = distance[SEQ_W-1];
    classify[2] = ~distance[SEQ_W-1] & (|distance[SEQ_W-2:ENT_W]);
    classify[1] = ~(|distance[SEQ_W-1:ENT_W]);
    classify[0] = (distance == '0);
  endfunction

  function automatic logic [N_CTX-1:0] ctx_onehot(input logic [CTX_W-1:0] ctx);
    ctx_onehot = '0;
    ctx_onehot[ctx] = 1'b1;
  endfunction

  function automatic logic [WIN-1:0] entry_onehot(input logic [ENT_W-1:0] entry);
    entry_onehot = '0;
    entry_onehot[entry] = 1'b1;
  endfunction

  // CONTEXT STATE
  logic [SEQ_W-1:0]   head_q [N_CTX];
  logic [N_CTX-1:0]   hv_q;                     // head valid
  logic [N_CTX-1:0]   floor_q;                  // re-armed, old head kept as a floor
  logic [N_CTX-1:0]   ready_q;                  // head entry present, waits for a grant
  logic [N_CTX-1:0]   lost_q;                   // head entry lost, waits for an advance
  logic [N_CTX-1:0]   advance_q;                // granted, waits for its advance
  logic [N_CTX-1:0][BANK_W-1:0] head_bank_q;
  logic [N_CTX-1:0][SLOT_W-1:0] head_slot_q;
  logic [N_CTX-1:0]   timer_run_q;
  logic [N_CTX-1:0]   timer_rearm_q;            // running timer is the re-arm timer
  logic [N_CTX-1:0]   timer_due_q;
  logic [4:0]         timer_count_q [N_CTX];    // prescaler ticks, due on reaching all ones

  // INTAKE
  logic [N_SRC-1:0]              src_valid;
  logic [N_SRC-1:0][CTX_W-1:0]   src_ctx;
  logic [N_SRC-1:0][SEQ_W-1:0]   src_seq;
  logic [N_SRC-1:0][BANK_W-1:0]  src_bank;
  logic [N_SRC-1:0][SLOT_W-1:0]  src_slot;
  logic [N_SRC-1:0]              src_lost;
  logic [N_SRC-1:0]              src_take;
  logic [N_SRC-1:0]              src_overflow;
  logic [HA_W-1:0]               hairpin_data;

  for (genvar p = 0; p < N_PORT; p++) begin : g_fabric
    logic [FA_W-1:0] queue_data;

    rau_rel_queue #(.WIDTH(FA_W)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (fa_valid[p]),
      .in_data   ({fa_ctx[p], fa_seq[p], fa_slot[p], fa_lost[p]}),
      .out_valid (src_valid[p]),
      .out_data  (queue_data),
      .out_take  (src_take[p]),
      .overflow  (src_overflow[p])
    );

    assign src_ctx[p]  = queue_data[FA_W-1 -: CTX_W];
    assign src_seq[p]  = queue_data[SLOT_W+1 +: SEQ_W];
    assign src_slot[p] = queue_data[1 +: SLOT_W];
    assign src_lost[p] = queue_data[0];
    assign src_bank[p] = BANK_W'(p);
  end

  rau_rel_queue #(.WIDTH(HA_W)) u_hairpin_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ha_valid),
    .in_data   ({ha_ctx, ha_seq, ha_bank, ha_slot}),
    .out_valid (src_valid[N_PORT]),
    .out_data  (hairpin_data),
    .out_take  (src_take[N_PORT]),
    .overflow  (src_overflow[N_PORT])
  );

  assign src_ctx[N_PORT]  = hairpin_data[HA_W-1 -: CTX_W];
  assign src_seq[N_PORT]  = hairpin_data[SLOT_W+1 +: SEQ_W];
  assign src_bank[N_PORT] = BANK_W'(N_PORT) + BANK_W'(hairpin_data[SLOT_W]);
  assign src_slot[N_PORT] = hairpin_data[SLOT_W-1:0];
  assign src_lost[N_PORT] = 1'b0;

  // READ STAGE REGISTER
  logic                 r_valid;
  logic [1:0]           r_op;
  logic                 r_stream;
  logic [CTX_W-1:0]     r_ctx;
  logic [N_CTX-1:0]     r_onehot;
  logic [SEQ_W-1:0]     r_seq;
  logic [BANK_W-1:0]    r_bank;
  logic [SLOT_W-1:0]    r_slot;
  logic                 r_lost;
  logic                 r_stall;
  logic                 r_move;
  logic                 r_load;
  logic                 r_same_ctx;

  // EXECUTE STAGE REGISTER
  logic                 e_valid;
  logic [1:0]           e_op;
  logic                 e_stream;
  logic [CTX_W-1:0]     e_ctx;
  logic [SEQ_W-1:0]     e_seq;
  logic [BANK_W-1:0]    e_bank;
  logic [SLOT_W-1:0]    e_slot;
  logic                 e_lost;
  logic [SEQ_W-1:0]     e_head;
  logic                 e_hv;
  logic                 e_run;
  logic                 e_rearm;
  logic                 e_floor;
  logic [3:0]           e_class;                // behind, beyond, in window, at head
  logic [WIN-1:0]       e_mask_arrival;
  logic [WIN-1:0]       e_mask_head;

  // WRITE-BACK REGISTER
  logic                 w_valid;
  logic [1:0]           w_op;
  logic                 w_head_write;
  logic                 w_hv_write;
  logic                 w_state_write;
  logic                 w_timer_write;
  logic [CTX_W-1:0]     w_ctx;
  logic [N_CTX-1:0]     w_onehot;
  logic [SEQ_W-1:0]     w_head;
  logic                 w_hv;
  logic                 w_floor;
  logic                 w_run;
  logic                 w_rearm;
  logic                 w_timer_start;
  logic                 w_ready;
  logic                 w_lost;
  logic [BANK_W-1:0]    w_bank;
  logic [SLOT_W-1:0]    w_slot;

  // OPERATION PICK
  // Arrivals go first, round robin over the eight ports and the hairpin. The
  // hairpin waits while any port offers the same context, so a fabric arrival
  // is applied first and the hairpin cell is checked against its result. Two
  // context operations of one context are never adjacent.
  logic [N_SRC-1:0]     src_open;
  logic [N_SRC-1:0]     rr_mask_q;
  logic [N_SRC-1:0]     pick_pool;
  logic [N_SRC-1:0]     pick_src;               // one-hot
  logic                 pick_arrival;
  logic [N_PORT-1:0]    hairpin_clash;
  logic [N_SRC-1:0]     src_same_ctx;
  logic [N_SRC-1:0]     src_same_word;
  logic [N_SRC-1:0]     src_conflict;
  logic [N_CTX-1:0]     ctx_request;
  logic [N_CTX-1:0]     ctx_open;
  logic [N_CTX-1:0]     ctx_reversed;
  logic                 ctx_found;
  logic [CTX_W-1:0]     ctx_reversed_index;
  logic [CTX_W-1:0]     pick_ctx;
  logic [N_CTX-1:0]     pick_onehot;
  logic                 pick_context;
  logic                 pick_advance;
  logic                 pick_lost;

  always_comb begin
    for (int p = 0; p < N_PORT; p++) begin
      hairpin_clash[p] = src_valid[p] & (src_ctx[p] == src_ctx[N_PORT]);
    end
    src_open = src_valid;
    src_open[N_PORT] = src_valid[N_PORT] & ~(|hairpin_clash);
  end

  always_comb begin
    pick_pool = src_open & rr_mask_q;
    if (pick_pool == '0) begin
      pick_pool = src_open;
    end
    for (int i = 0; i < N_SRC; i++) begin
      pick_src[i] = pick_pool[i] & ~(|(pick_pool & ((N_SRC'(1) << i) - N_SRC'(1))));
    end
  end

  assign pick_arrival = |src_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask_q <= '1;
    end else if (r_load && pick_arrival) begin
      for (int i = 0; i < N_SRC; i++) begin
        rr_mask_q[i] <= |(pick_src & ((N_SRC'(1) << i) - N_SRC'(1)));
      end
    end
  end

  assign src_take = pick_src & {N_SRC{r_load}};

  // Context operations go lowest context first. The choice is registered as
  // a candidate and issued a cycle later if its request still stands and no
  // other context operation of its context is in read, execute or write-back,
  // so the wide search stays off the issue path. A candidate turned back is
  // searched again. Its head cannot change meanwhile: a context has at most
  // one context operation raised or in flight, and an arrival with a valid
  // head never moves the head.
  logic                 granted_valid;
  logic [CTX_W-1:0]     granted_ctx;
  logic                 cand_valid_q;
  logic [CTX_W-1:0]     cand_ctx_q;
  logic [N_CTX-1:0]     cand_onehot_q;
  logic [1:0]           cand_op_q;
  logic [2:0]           cand_next_high_q;
  logic                 cand_ok;
  logic                 cand_issue;
  logic [N_CTX-1:0][2:0] next_high;
  logic [2:0]           pick_next_high;

  assign ctx_request = advance_q | lost_q | timer_due_q;

  always_comb begin
    ctx_open = ctx_request & ~cand_onehot_q;
    for (int c = 0; c < N_CTX; c++) begin
      ctx_reversed[N_CTX-1-c] = ctx_open[c];
    end
  end

  rau_rel_ffs #(.WIDTH(N_CTX)) u_ctx_ffs (
    .request (ctx_reversed),
    .found   (ctx_found),
    .winner  (ctx_reversed_index)
  );

  assign pick_ctx = CTX_W'(N_CTX - 1) - ctx_reversed_index;

  always_comb begin
    pick_onehot = '0;
    pick_onehot[pick_ctx] = 1'b1;
  end

  assign pick_advance = |(advance_q & pick_onehot);
  assign pick_lost    = |(lost_q & pick_onehot);

  // Bits 4:2 of head + 1, the slot word and macro of the next entry.
  always_comb begin
    pick_next_high = '0;
    for (int c = 0; c < N_CTX; c++) begin
      next_high[c] = head_q[c][4:2] + {2'b00, &head_q[c][1:0]};
      pick_next_high = pick_next_high | (next_high[c] & {3{pick_onehot[c]}});
    end
  end

  always_comb begin
    case (cand_op_q)
      OP_ADVANCE: cand_ok = |(advance_q & cand_onehot_q);
      OP_LOST:    cand_ok = |(lost_q & cand_onehot_q);
      default:    cand_ok = |(timer_due_q & cand_onehot_q);
    endcase
    cand_ok = cand_ok & cand_valid_q;
    if (r_valid && r_op != OP_ARRIVAL && r_ctx == cand_ctx_q) begin
      cand_ok = 1'b0;
    end
    if (e_valid && e_op != OP_ARRIVAL && e_ctx == cand_ctx_q) begin
      cand_ok = 1'b0;
    end
    if (w_valid && w_op != OP_ARRIVAL && w_ctx == cand_ctx_q) begin
      cand_ok = 1'b0;
    end
  end

  assign pick_context = ~pick_arrival & cand_ok;
  assign cand_issue   = r_load & pick_context;

  // A grant confirmed in the previous cycle becomes the next candidate
  // directly, which saves the search cycle in the loop from one grant of a
  // context to its next.
  logic [N_CTX-1:0]     granted_onehot;
  logic [2:0]           granted_next_high;

  always_comb begin
    granted_next_high = '0;
    for (int c = 0; c < N_CTX; c++) begin
      granted_next_high = granted_next_high | (next_high[c] & {3{granted_onehot[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q  <= 1'b0;
      cand_onehot_q <= '0;
    end else if (!cand_ok || cand_issue) begin
      cand_valid_q  <= granted_valid | ctx_found;
      cand_onehot_q <= granted_valid ? granted_onehot : (pick_onehot & {N_CTX{ctx_found}});
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_ok || cand_issue) begin
      if (granted_valid) begin
        cand_ctx_q       <= granted_ctx;
        cand_op_q        <= OP_ADVANCE;
        cand_next_high_q <= granted_next_high;
      end else begin
        cand_ctx_q       <= pick_ctx;
        cand_op_q        <= pick_advance ? OP_ADVANCE : (pick_lost ? OP_LOST : OP_TIMER);
        cand_next_high_q <= pick_next_high;
      end
    end
  end

  // READ STAGE
  // The window words of both streams and the slot word are read here. An
  // arrival reads its own slot word for the merge, and an advance reads the
  // slot word of the next entry in both streams.
  logic [SEQ_W-1:0]     r_head;
  logic [2:0]           r_next_high;
  logic [1:0][1:0]      r_slot_read;
  logic [SLA_W-1:0]     r_slot_addr;
  logic [1:0][1:0]      r_slot_same;
  logic [1:0][1:0]      e_slot_claim;
  logic [SLA_W-1:0]     e_slot_addr;

  assign r_load = ~r_valid | ~r_stall;

  // Relation of the operation loaded now to the one moving on to execute,
  // registered so that the stall needs no compare.
  logic                 cand_same_ctx;
  logic                 cand_same_word;
  logic                 cand_conflict;
  logic                 r_same_ctx_q;
  logic                 r_same_word_q;
  logic                 r_conflict_q;
  logic [SLA_W-1:0]     r_claim_addr;

  assign r_claim_addr = {r_ctx, r_seq[4:3]};

  always_comb begin
    for (int i = 0; i < N_SRC; i++) begin
      src_same_ctx[i]  = r_valid & (src_ctx[i] == r_ctx);
      src_same_word[i] = r_valid & (r_op == OP_ARRIVAL) & (r_stream == (i == N_PORT)) & (r_seq[2] == src_seq[i][2])
                         & ({src_ctx[i], src_seq[i][4:3]} == r_claim_addr);
      src_conflict[i]  = r_valid & (r_op == OP_ARRIVAL) & (r_stream == (i == N_PORT)) & (r_seq[2] == src_seq[i][2])
                         & ({src_ctx[i], src_seq[i][4:3]} != r_claim_addr);
    end
  end

  assign cand_same_ctx  = r_valid & (cand_ctx_q == r_ctx);
  assign cand_same_word = r_valid & (r_op == OP_ARRIVAL) & (r_seq[2] == cand_next_high_q[0])
                          & ({cand_ctx_q, cand_next_high_q[2:1]} == r_claim_addr);
  assign cand_conflict  = r_valid & (r_op == OP_ARRIVAL) & (r_seq[2] == cand_next_high_q[0])
                          & ({cand_ctx_q, cand_next_high_q[2:1]} != r_claim_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (r_load) begin
      r_valid <= pick_arrival | pick_context;
    end
  end

  // The context is also kept one-hot, so that the state lookups in the read
  // stage need no decoder.
  logic [CTX_W-1:0]     pick_src_ctx;

  always_comb begin
    pick_src_ctx = '0;
    for (int i = 0; i < N_SRC; i++) begin
      pick_src_ctx = pick_src_ctx | (src_ctx[i] & {CTX_W{pick_src[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      r_onehot <= pick_arrival ? ctx_onehot(pick_src_ctx) : cand_onehot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      if (pick_arrival) begin
        r_op          <= OP_ARRIVAL;
        r_stream      <= pick_src[N_PORT];
        r_ctx         <= '0;
        r_seq         <= '0;
        r_bank        <= '0;
        r_slot        <= '0;
        r_lost        <= 1'b0;
        r_same_ctx_q  <= |(pick_src & src_same_ctx);
        r_same_word_q <= |(pick_src & src_same_word);
        r_conflict_q  <= |(pick_src & src_conflict);
        for (int i = 0; i < N_SRC; i++) begin
          if (pick_src[i]) begin
            r_ctx  <= src_ctx[i];
            r_seq  <= src_seq[i];
            r_bank <= src_bank[i];
            r_slot <= src_slot[i];
            r_lost <= src_lost[i];
          end
        end
        r_next_high <= '0;
      end else begin
        r_op          <= cand_op_q;
        r_stream      <= 1'b0;
        r_ctx         <= cand_ctx_q;
        r_seq         <= '0;
        r_bank        <= '0;
        r_slot        <= '0;
        r_lost        <= 1'b0;
        r_same_ctx_q  <= cand_same_ctx;
        r_same_word_q <= cand_same_word;
        r_conflict_q  <= cand_conflict;
        r_next_high   <= cand_next_high_q;
      end
    end
  end

  // The context state written back this cycle is taken from the write-back
  // register, one operation older than the execute stage.
  logic                 r_same_write;
  logic                 r_hv;
  logic                 r_floor;
  logic                 r_run;
  logic                 r_rearm;

  logic [SEQ_W-1:0]     r_head_stored;
  logic                 r_hv_stored;
  logic                 r_floor_stored;
  logic                 r_run_stored;
  logic                 r_rearm_stored;

  always_comb begin
    r_head_stored  = '0;
    r_hv_stored    = 1'b0;
    r_floor_stored = 1'b0;
    r_run_stored   = 1'b0;
    r_rearm_stored = 1'b0;
    for (int c = 0; c < N_CTX; c++) begin
      r_head_stored  = r_head_stored | (head_q[c] & {SEQ_W{r_onehot[c]}});
      r_hv_stored    = r_hv_stored | (hv_q[c] & r_onehot[c]);
      r_floor_stored = r_floor_stored | (floor_q[c] & r_onehot[c]);
      r_run_stored   = r_run_stored | (timer_run_q[c] & r_onehot[c]);
      r_rearm_stored = r_rearm_stored | (timer_rearm_q[c] & r_onehot[c]);
    end
  end

  assign r_same_write = w_valid & (r_ctx == w_ctx);
  assign r_head       = r_same_write ? w_head : r_head_stored;
  assign r_hv         = r_same_write ? w_hv : r_hv_stored;
  assign r_floor      = r_same_write ? w_floor : r_floor_stored;
  assign r_run        = r_same_write ? w_run : r_run_stored;
  assign r_rearm      = r_same_write ? w_rearm : r_rearm_stored;
  assign r_slot_addr  = (r_op == OP_ARRIVAL) ? {r_ctx, r_seq[4:3]} : {r_ctx, r_next_high[2:1]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 2; m++) begin
        if (r_op == OP_ARRIVAL) begin
          r_slot_read[s][m] = r_valid & (r_stream == s[0]) & (r_seq[2] == m[0]);
        end else begin
          r_slot_read[s][m] = r_valid & (r_next_high[0] == m[0]);
        end
        r_slot_same[s][m] = r_slot_read[s][m] & e_slot_claim[s][m] & r_same_word_q;
      end
    end
  end

  // An arrival in the execute stage may write its slot word. A read of the
  // same word takes the written word a cycle later instead; a read of another
  // word of that macro waits.
  assign r_same_ctx = e_valid & r_same_ctx_q;
  assign r_stall    = r_valid & e_valid & (r_conflict_q | (r_same_ctx_q & (r_op != OP_ARRIVAL) & (e_op != OP_ARRIVAL)));
  assign r_move     = r_valid & ~r_stall;

  assign win_ren[0]   = r_valid;
  assign win_ren[1]   = r_valid;
  assign win_raddr[0] = r_ctx;
  assign win_raddr[1] = r_ctx;

  // EXECUTE STAGE REGISTER LOAD
  // An operation that follows one on its own context takes the state that the
  // earlier one is writing now: head, head valid, timer and window words.
  logic                 head_write;
  logic                 is_arrival;
  logic [SEQ_W-1:0]     head_next;
  logic [WIN-1:0]       mask_arrival;
  logic [WIN-1:0]       mask_next;
  logic [WIN-1:0]       mask_head;
  logic [SEQ_W-1:0]     head_after;
  logic                 hv_after;
  logic                 floor_after;
  logic                 run_after;
  logic                 rearm_after;
  logic [1:0]           forward_win_q;
  logic                 forward_first_q;
  logic                 forward_arrival_q;
  logic                 forward_stream_q;
  logic                 forward_lost_q;
  logic [WIN-1:0]       forward_entry_q;        // one-hot
  logic [1:0][2*WIN-1:0] forward_mask;
  logic [1:0][2*WIN-1:0] forward_data;
  logic [1:0][1:0]      forward_slot_q;
  logic [63:0]          forward_word_q;
  logic [63:0]          merge_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= r_move;
    end
  end

  always_ff @(posedge clk) begin
    if (r_move) begin
      e_op     <= r_op;
      e_stream <= r_stream;
      e_ctx    <= r_ctx;
      e_seq    <= r_seq;
      e_bank   <= r_bank;
      e_slot   <= r_slot;
      e_lost   <= r_lost;
      e_mask_arrival <= entry_onehot(r_seq[ENT_W-1:0]);
      if (r_same_ctx && head_write) begin
        e_class     <= is_arrival ? classify(r_seq - e_seq) : classify(r_seq + ~e_head);
        e_mask_head <= is_arrival ? mask_arrival : mask_next;
      end else if (r_same_ctx) begin
        e_class     <= classify(r_seq - r_head);
        e_mask_head <= mask_head;
      end else begin
        e_class     <= classify(r_seq - r_head);
        e_mask_head <= entry_onehot(r_head[ENT_W-1:0]);
      end
      if (r_same_ctx) begin
        e_head  <= head_after;
        e_hv    <= hv_after;
        e_floor <= floor_after;
        e_run   <= run_after;
        e_rearm <= rearm_after;
      end else begin
        e_head  <= r_head;
        e_hv    <= r_hv;
        e_floor <= r_floor;
        e_run   <= r_run;
        e_rearm <= r_rearm;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_win_q  <= '0;
      forward_slot_q <= '0;
    end else begin
      forward_win_q  <= win_wen & {2{r_move & r_same_ctx}};
      forward_slot_q <= sl_we & r_slot_same & {2{{2{r_move}}}};
    end
  end

  // The window write is kept in short form and expanded again next cycle.
  always_ff @(posedge clk) begin
    forward_first_q   <= ~e_hv;
    forward_arrival_q <= (e_op == OP_ARRIVAL);
    forward_stream_q  <= e_stream;
    forward_lost_q    <= e_lost;
    forward_entry_q   <= (e_op == OP_ARRIVAL) ? mask_arrival : mask_head;
    forward_word_q    <= merge_word;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < WIN; e++) begin
        forward_mask[s][2*e]   = (forward_arrival_q & forward_first_q) | forward_entry_q[e];
        forward_mask[s][2*e+1] = forward_mask[s][2*e];
        forward_data[s][2*e]   = forward_arrival_q & (forward_stream_q == s[0]) & forward_entry_q[e];
        forward_data[s][2*e+1] = forward_data[s][2*e] & forward_lost_q;
      end
    end
  end

  // EXECUTE STAGE WINDOW BITS
  // A context without a valid head has stale window words (after a core reset
  // or a re-arm); they count as empty and the first arrival rewrites them.
  logic [1:0][2*WIN-1:0] window;
  logic [1:0][1:0][63:0] slot_word;
  logic                 behind;
  logic                 beyond;
  logic                 in_window;
  logic                 at_head;
  logic [WIN-1:0]       present;
  logic                 present_arrival;
  logic                 present_head;
  logic                 present_next;
  logic                 lost_head;
  logic                 lost_next;
  logic                 fabric_next;
  logic                 any_present;
  logic                 others_head;
  logic                 others_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      window[s] = win_rdata[s];
      if (forward_win_q[s]) begin
        window[s] = (win_rdata[s] & ~forward_mask[s]) | forward_data[s];
      end
      for (int m = 0; m < 2; m++) begin
        slot_word[s][m] = forward_slot_q[s][m] ? forward_word_q : sl_rd[s][m];
      end
    end
  end

  // The distance to the head is classified in the read stage, against the
  // head that an operation of the same context now in execute writes.
  assign head_next    = e_head + SEQ_W'(1);
  assign behind       = e_class[3];
  assign beyond       = e_class[2];
  assign in_window    = e_class[1];
  assign at_head      = e_class[0];
  assign mask_arrival = e_mask_arrival;
  assign mask_head    = e_mask_head;
  assign mask_next    = {e_mask_head[WIN-2:0], e_mask_head[WIN-1]};

  always_comb begin
    for (int e = 0; e < WIN; e++) begin
      present[e] = e_hv & (window[0][2*e] | window[1][2*e]);
    end
  end

  // The single entries that decide an arrival or an advance are taken from
  // the macro words first and corrected for the forwarded write afterwards,
  // which keeps the forward merge off the path to the write enables.
  logic [1:0][WIN-1:0]  read_present;
  logic [1:0][WIN-1:0]  read_lost;
  logic                 forward_arrival_hit;
  logic                 forward_head_hit;
  logic                 forward_next_hit;
  logic [1:0]           arrival_set;
  logic [1:0]           arrival_kept;
  logic [1:0]           head_set;
  logic [1:0]           head_kept;
  logic [1:0]           next_set;
  logic [1:0]           next_kept;
  logic [1:0]           head_present;
  logic [1:0]           head_lost;
  logic [1:0]           next_present;
  logic [1:0]           next_lost;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < WIN; e++) begin
        read_present[s][e] = win_rdata[s][2*e];
        read_lost[s][e]    = win_rdata[s][2*e] & win_rdata[s][2*e+1];
      end
    end
  end

  assign forward_arrival_hit = |(forward_entry_q & mask_arrival);
  assign forward_head_hit    = |(forward_entry_q & mask_head);
  assign forward_next_hit    = |(forward_entry_q & mask_next);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arrival_kept[s] = ~(forward_win_q[s] & ((forward_arrival_q & forward_first_q) | forward_arrival_hit));
      head_kept[s]    = ~(forward_win_q[s] & ((forward_arrival_q & forward_first_q) | forward_head_hit));
      next_kept[s]    = ~(forward_win_q[s] & ((forward_arrival_q & forward_first_q) | forward_next_hit));
      arrival_set[s]  = forward_win_q[s] & forward_arrival_q & (forward_stream_q == s[0]) & forward_arrival_hit;
      head_set[s]     = forward_win_q[s] & forward_arrival_q & (forward_stream_q == s[0]) & forward_head_hit;
      next_set[s]     = forward_win_q[s] & forward_arrival_q & (forward_stream_q == s[0]) & forward_next_hit;
      head_present[s] = (|(read_present[s] & mask_head) & head_kept[s]) | head_set[s];
      head_lost[s]    = (|(read_lost[s] & mask_head) & head_kept[s]) | (head_set[s] & forward_lost_q);
      next_present[s] = (|(read_present[s] & mask_next) & next_kept[s]) | next_set[s];
      next_lost[s]    = (|(read_lost[s] & mask_next) & next_kept[s]) | (next_set[s] & forward_lost_q);
    end
  end

  assign present_arrival = e_hv & (((|(read_present[0] & mask_arrival) & arrival_kept[0]) | arrival_set[0])
                                 | ((|(read_present[1] & mask_arrival) & arrival_kept[1]) | arrival_set[1]));
  assign present_head    = e_hv & (|head_present);
  assign present_next    = e_hv & (|next_present);
  assign lost_head       = e_hv & (|head_lost);
  assign lost_next       = e_hv & (|next_lost);
  assign fabric_next     = next_present[0];
  assign any_present     = |present;
  assign others_head     = |(present & ~mask_head);
  assign others_next     = |(present & ~mask_head & ~mask_next);

  // EXECUTE STAGE DECISIONS
  logic                 accept;
  logic                 accept_first;
  logic                 drop;
  logic                 drop_stale;
  logic                 drop_dup;
  logic                 drop_beyond;
  logic                 advance;
  logic                 skip;
  logic                 rearm;
  logic                 state_write;
  logic [SEQ_W-1:0]     head_value;

  // A re-armed context keeps its old head as a floor, so a late copy of a
  // cell it already released is still stale while no head is valid.
  assign is_arrival   = e_valid & (e_op == OP_ARRIVAL);
  assign drop_stale   = is_arrival & (e_hv | e_floor) & behind;
  assign drop_beyond  = is_arrival & e_hv & beyond;
  assign drop_dup     = is_arrival & e_hv & in_window & present_arrival;
  assign drop         = drop_stale | drop_beyond | drop_dup;
  assign accept       = is_arrival & ~drop;
  assign accept_first = is_arrival & ~e_hv & ~(e_floor & behind);

  // A skip or a lost advance is checked again here, since an arrival may have
  // filled the head entry after the request was raised.
  assign skip    = e_valid & (e_op == OP_TIMER) & ~e_rearm & e_hv & ~present_head & others_head;
  assign rearm   = e_valid & (e_op == OP_TIMER) & e_rearm & e_hv & ~any_present;
  assign advance = (e_valid & (e_op == OP_ADVANCE)) | (e_valid & (e_op == OP_LOST) & lost_head) | skip;

  assign head_write  = accept_first | advance;
  assign state_write = head_write | (accept & at_head);
  assign head_value  = is_arrival ? e_seq : head_next;

  // EXECUTE STAGE NEW HEAD ENTRY
  logic [BANK_W+SLOT_W-1:0] next_entry_word;
  logic [BANK_W-1:0]    state_bank;
  logic [SLOT_W-1:0]    state_slot;
  logic                 state_ready;
  logic                 state_lost;

  assign next_entry_word = slot_word[fabric_next ? 0 : 1][head_next[2]][16*head_next[1:0] +: BANK_W+SLOT_W];

  always_comb begin
    if (is_arrival) begin
      state_bank  = e_bank;
      state_slot  = e_slot;
      state_ready = ~e_lost;
      state_lost  = e_lost;
    end else begin
      state_bank  = next_entry_word[SLOT_W +: BANK_W];
      state_slot  = next_entry_word[SLOT_W-1:0];
      state_ready = present_next & ~lost_next;
      state_lost  = lost_next;
    end
  end

  // EXECUTE STAGE TIMER
  // One timer a context serves both the hole skip (head empty, a later entry
  // present) and the re-arm (windows empty after a beyond-window drop).
  logic                 timer_write;
  logic                 timer_start;
  logic                 timer_start_rearm;

  always_comb begin
    timer_write       = 1'b0;
    timer_start       = 1'b0;
    timer_start_rearm = 1'b0;
    if (accept_first || (accept && at_head)) begin
      timer_write = 1'b1;
    end else if (accept) begin
      timer_write = present_head | ~e_run | e_rearm;
      timer_start = ~present_head;
    end else if (drop_beyond && !any_present && !(e_run && e_rearm)) begin
      timer_write       = 1'b1;
      timer_start       = 1'b1;
      timer_start_rearm = 1'b1;
    end else if (advance) begin
      timer_write = 1'b1;
      timer_start = ~present_next & others_next;
    end else if (rearm) begin
      timer_write = 1'b1;
    end
  end

  assign head_after  = head_write ? head_value : e_head;
  assign hv_after    = accept_first | (e_hv & ~rearm);
  assign floor_after = rearm | (e_floor & ~accept_first);
  assign run_after   = timer_write ? timer_start : e_run;
  assign rearm_after = timer_write ? timer_start_rearm : e_rearm;

  // EXECUTE STAGE WINDOW WRITE
  logic [2*WIN-1:0]     mask_arrival_bits;
  logic [2*WIN-1:0]     mask_head_bits;
  logic [2*WIN-1:0]     data_arrival_bits;

  always_comb begin
    for (int e = 0; e < WIN; e++) begin
      mask_arrival_bits[2*e]   = mask_arrival[e];
      mask_arrival_bits[2*e+1] = mask_arrival[e];
      mask_head_bits[2*e]      = mask_head[e];
      mask_head_bits[2*e+1]    = mask_head[e];
      data_arrival_bits[2*e]   = mask_arrival[e];
      data_arrival_bits[2*e+1] = mask_arrival[e] & e_lost;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      win_waddr[s] = e_ctx;
      if (e_op == OP_ARRIVAL) begin
        win_wen[s]   = accept & ((e_stream == s[0]) | ~e_hv);
        win_wmask[s] = e_hv ? mask_arrival_bits : '1;
        win_wdata[s] = (e_stream == s[0]) ? data_arrival_bits : '0;
      end else begin
        win_wen[s]   = advance;
        win_wmask[s] = mask_head_bits;
        win_wdata[s] = '0;
      end
    end
  end

  // SLOT ENTRY ACCESS
  // Execute-stage writes own the macro. The new entry replaces one of four in
  // the word read before.
  logic [63:0]          merge_base;

  assign merge_base  = slot_word[e_stream][e_seq[2]];
  assign e_slot_addr = {e_ctx, e_seq[4:3]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (e_seq[1:0] == 2'(k)) begin
        merge_word[16*k +: 16] = {{(16-BANK_W-SLOT_W){1'b0}}, e_bank, e_slot};
      end else begin
        merge_word[16*k +: 16] = merge_base[16*k +: 16];
      end
    end
  end

  // A claimed macro is enabled whether or not its write is taken, which keeps
  // the drop decision off the enable. A read of the same word is served
  // either way, since the read and write addresses are then equal, and a read
  // that nobody asked for is never used.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 2; m++) begin
        e_slot_claim[s][m] = is_arrival & (e_stream == s[0]) & (e_seq[2] == m[0]);
        sl_we[s][m]        = e_slot_claim[s][m] & accept;
        sl_ce[s][m]        = e_slot_claim[s][m] | r_slot_read[s][m];
        sl_addr[s][m]      = e_slot_claim[s][m] ? e_slot_addr : r_slot_addr;
        sl_wd[s][m]        = merge_word;
      end
    end
  end

  // TIMER CLOCK
  // A prescaler ticks every ceil(T/16) cycles for HOLE_TIMEOUT = T, and a
  // timer expires on its n-th tick, n = 17 - floor((r + 1) / period) with
  // r = 16 * period - T. That is at least T and below T + ceil(T/8) cycles
  // after its start. The count is loaded with 31 - n and expires once, as it
  // steps to all ones, so a timer never fires twice.
  logic [12:0]          tick_period;
  logic [12:0]          tick_period_q;
  logic [4:0]           spare_q;                // r + 1
  logic                 short_period_q;         // period of 16 or less
  logic [4:0]           tick_divisor;
  logic [4:0]           timer_load_q;
  logic                 timer_enable_q;
  logic [12:0]          prescale_q;
  logic                 tick;
  logic [N_CTX-1:0]     timer_hit;

  assign tick_period = 13'((17'(hole_timeout) + 17'd15) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period_q  <= '0;
      spare_q        <= '0;
      short_period_q <= 1'b0;
      timer_load_q   <= '0;
      timer_enable_q <= 1'b0;
    end else begin
      tick_period_q  <= tick_period;
      spare_q        <= {1'b0, 4'd0 - hole_timeout[3:0]} + 5'd1;
      short_period_q <= (tick_period <= 13'd16);
      timer_load_q   <= short_period_q ? 5'd14 + (spare_q / tick_divisor) : 5'd14;
      timer_enable_q <= (hole_timeout != 16'd0);
    end
  end

  assign tick_divisor = (tick_period_q[4:0] == 5'd0) ? 5'd1 : tick_period_q[4:0];

  // The prescaler counts down and reloads at zero, or at once when a new
  // period is shorter than its count. Its tick is registered because every
  // timer count of every context depends on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      tick       <= 1'b0;
    end else begin
      if (prescale_q == 13'd0 || prescale_q >= tick_period_q) begin
        prescale_q <= tick_period_q - 13'd1;
      end else begin
        prescale_q <= prescale_q - 13'd1;
      end
      tick <= timer_enable_q & (prescale_q == 13'd0);
    end
  end

  always_comb begin
    for (int c = 0; c < N_CTX; c++) begin
      timer_hit[c] = timer_run_q[c] & tick & (timer_count_q[c] == 5'h1e);
    end
  end

  // WRITE-BACK REGISTER
  // The per-context state is written a cycle after execute, so the decision
  // drives a few registers here instead of the enables of every context.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid       <= 1'b0;
      w_head_write  <= 1'b0;
      w_hv_write    <= 1'b0;
      w_state_write <= 1'b0;
      w_timer_write <= 1'b0;
    end else begin
      w_valid       <= e_valid;
      w_head_write  <= head_write;
      w_hv_write    <= accept_first | rearm;
      w_state_write <= state_write;
      w_timer_write <= timer_write;
    end
  end

  always_ff @(posedge clk) begin
    w_op          <= e_op;
    w_ctx         <= e_ctx;
    w_onehot      <= ctx_onehot(e_ctx);
    w_head        <= head_after;
    w_hv          <= hv_after;
    w_floor       <= floor_after;
    w_run         <= run_after;
    w_rearm       <= rearm_after;
    w_timer_start <= timer_start;
    w_ready       <= state_ready;
    w_lost        <= state_lost;
    w_bank        <= state_bank;
    w_slot        <= state_slot;
  end

  // CONTEXT STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hv_q          <= '0;
      floor_q       <= '0;
      ready_q       <= '0;
      lost_q        <= '0;
      advance_q     <= '0;
      timer_run_q   <= '0;
      timer_rearm_q <= '0;
      timer_due_q   <= '0;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        if (w_hv_write && w_onehot[c]) begin
          hv_q[c]    <= w_hv;
          floor_q[c] <= w_floor;
        end

        if (w_state_write && w_onehot[c]) begin
          ready_q[c] <= w_ready;
        end else if (granted_valid && granted_onehot[c]) begin
          ready_q[c] <= 1'b0;
        end

        if (w_state_write && w_onehot[c]) begin
          lost_q[c] <= w_lost;
        end else if (cand_issue && cand_op_q == OP_LOST && cand_onehot_q[c]) begin
          lost_q[c] <= 1'b0;
        end

        if (granted_valid && granted_onehot[c]) begin
          advance_q[c] <= 1'b1;
        end else if (cand_issue && cand_op_q == OP_ADVANCE && cand_onehot_q[c]) begin
          advance_q[c] <= 1'b0;
        end

        if (w_timer_write && w_onehot[c]) begin
          timer_run_q[c]   <= w_run;
          timer_rearm_q[c] <= w_rearm;
          timer_due_q[c]   <= 1'b0;
        end else if (timer_hit[c]) begin
          timer_due_q[c] <= 1'b1;
        end else if (cand_issue && cand_op_q == OP_TIMER && cand_onehot_q[c]) begin
          timer_due_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CTX; c++) begin
      if (w_head_write && w_onehot[c]) begin
        head_q[c] <= w_head;
      end
      if (w_state_write && w_onehot[c]) begin
        head_bank_q[c] <= w_bank;
        head_slot_q[c] <= w_slot;
      end
      if (w_timer_write && w_timer_start && w_onehot[c]) begin
        timer_count_q[c] <= timer_load_q;
      end else if (tick && timer_count_q[c] != 5'h1f) begin
        timer_count_q[c] <= timer_count_q[c] + 5'd1;
      end
    end
  end

  // ARBITER
  rau_rel_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready          (ready_q),
    .head_bank      (head_bank_q),
    .head_slot      (head_slot_q),
    .prio           (prio),
    .bw_urgent      (bw_urgent),
    .bank_busy      (bank_busy),
    .lane_free      (lane_free),
    .granted_valid  (granted_valid),
    .granted_ctx    (granted_ctx),
    .granted_onehot (granted_onehot),
    .fresh_valid    (w_state_write),
    .fresh_ctx      (w_ctx),
    .fresh_onehot   (w_onehot),
    .fresh_ready    (w_ready),
    .fresh_bank     (w_bank),
    .gr_valid       (gr_valid),
    .gr_lane        (gr_lane),
    .gr_bank        (gr_bank),
    .gr_slot        (gr_slot)
  );

  // SLOT FREES
  // A dropped arrival's slot is freed a cycle after execute, which keeps the
  // accept decision off the free merge.
  logic                 free_overflow;
  logic                 drop_free_valid;
  logic [BANK_W-1:0]    drop_free_bank;
  logic [SLOT_W-1:0]    drop_free_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_free_valid <= 1'b0;
    end else begin
      drop_free_valid <= drop & ~e_lost;
    end
  end

  always_ff @(posedge clk) begin
    drop_free_bank <= e_bank;
    drop_free_slot <= e_slot;
  end

  rau_rel_free u_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .done_valid (done_valid),
    .done_bank  (done_bank),
    .done_slot  (done_slot),
    .drop_valid (drop_free_valid),
    .drop_bank  (drop_free_bank),
    .drop_slot  (drop_free_slot),
    .fr_valid   (fr_valid),
    .fr_slot    (fr_slot),
    .hf_valid   (hf_valid),
    .hf_bank    (hf_bank),
    .hf_slot    (hf_slot),
    .overflow   (free_overflow)
  );

  // BROADCAST AND EVENTS
  // A lost cell was counted and freed by its partition, so its drop here is
  // neither counted nor freed again.
  logic [N_PORT:0]      source_onehot;

  always_comb begin
    source_onehot = '0;
    for (int i = 0; i < N_SRC; i++) begin
      source_onehot[i] = e_stream ? (i == N_PORT) : (e_bank == BANK_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid      <= 1'b0;
      rel_ev_stale  <= '0;
      rel_ev_dup    <= '0;
      rel_ev_beyond <= '0;
      rel_skip      <= 1'b0;
    end else begin
      hd_valid      <= head_write;
      rel_ev_stale  <= source_onehot & {(N_PORT+1){drop_stale & ~e_lost}};
      rel_ev_dup    <= source_onehot & {(N_PORT+1){drop_dup & ~e_lost}};
      rel_ev_beyond <= source_onehot & {(N_PORT+1){drop_beyond & ~e_lost}};
      rel_skip      <= skip;
    end
  end

  always_ff @(posedge clk) begin
    if (head_write) begin
      hd_ctx <= e_ctx;
      hd_seq <= head_value;
    end
  end

  // CHECKS
  // Checks start after the first reset, so that a random start state
  // cannot fire them.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (src_overflow == '0);
      assert (!free_overflow);
      assert (!(granted_valid && w_state_write && granted_ctx == w_ctx));
      assert (!r_valid || r_onehot == ctx_onehot(r_ctx));
    end
  end
`endif

endmodule

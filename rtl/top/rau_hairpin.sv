// Hairpin cell writer into the two hairpin banks.
module rau_hairpin
  import rau_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        port_rst_n,    // core reset for the hp_ready gate, asserted without a clock

  // Hairpin port
  input  logic [255:0]                hp_data,
  input  logic                        hp_sop,
  input  logic                        hp_valid,
  output logic                        hp_ready,

  // Row writes, index 0 is bank 8 and index 1 is bank 9
  output logic [1:0]                  bw_valid,
  output logic [7:0]                  bw_addr,
  output logic [255:0]                bw_data,
  input  logic [1:0]                  bw_ready,
  input  logic [1:0]                  rd_busy,       // a read of the bank is granted or under way

  // Descriptors into the bank hold stages
  output logic [1:0]                  arr_valid,
  output logic [CTX_W-1:0]            arr_ctx,
  output logic [SEQ_W-1:0]            arr_seq,
  output logic [SLOT_W-1:0]           arr_slot,

  // Descriptors out of the bank hold stages
  input  logic [1:0]                  hold_valid,
  input  logic [1:0][CTX_W-1:0]       hold_ctx,
  input  logic [1:0][SEQ_W-1:0]       hold_seq,
  input  logic [1:0][SLOT_W-1:0]      hold_slot,

  // Descriptors to the release engine
  output logic                        ha_valid,
  output logic [CTX_W-1:0]            ha_ctx,
  output logic [SEQ_W-1:0]            ha_seq,
  output logic                        ha_bank,
  output logic [SLOT_W-1:0]           ha_slot,

  // Slot frees from the release engine
  input  logic                        hf_valid,
  input  logic                        hf_bank,
  input  logic [SLOT_W-1:0]           hf_slot,

  // Head broadcast
  input  logic                        hd_valid,
  input  logic [CTX_W-1:0]            hd_ctx,
  input  logic [SEQ_W-1:0]            hd_seq,

  // Events
  output logic [N_CLASS-1:0]          ev_hp,
  output logic                        ev_cut         // a second header error in the same cycle
);

  localparam int DEPTH  = 8;                   // buffer rows
  localparam int PTR_W  = 3;
  localparam int ROWS   = 1 << ROW_W;          // rows per cell
  localparam int N_SLOT = 1 << SLOT_W;

  // port registers
  logic                   in_valid;
  logic                   in_sop;
  logic [255:0]           in_data;
  logic                   ready_q;
  logic                   accept;

  // row buffer
  logic [255:0]           row_data [DEPTH];
  logic [DEPTH-1:0]       row_sop;
  logic [DEPTH-1:0]       row_known;           // header decision written
  logic [DEPTH-1:0]       row_drop;
  logic [DEPTH-1:0]       row_stale;
  logic [DEPTH-1:0]       row_flip;
  logic [5:0]             row_flip_bit [DEPTH];
  logic [CTX_W-1:0]       row_ctx [DEPTH];
  logic [SEQ_W-1:0]       row_seq [DEPTH];
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [DEPTH-1:0]       read_onehot;         // read_ptr, one-hot
  logic                   not_empty;
  logic [PTR_W:0]         count;
  logic [PTR_W:0]         count_next;
  logic                   pop;

  // header decision
  logic                   check_valid;
  logic [PTR_W-1:0]       check_tag;
  logic [6:0]             check_ctx;
  logic [SEQ_W-1:0]       check_seq;
  logic                   check_corrected;
  logic                   check_bad;
  logic                   check_flip;
  logic [5:0]             check_flip_bit;
  logic                   look_valid;
  logic [PTR_W-1:0]       look_tag;
  logic                   look_bad;
  logic                   look_corrected;
  logic                   look_flip;
  logic [5:0]             look_flip_bit;
  logic [CTX_W-1:0]       look_ctx;
  logic [SEQ_W-1:0]       look_seq;
  logic [SEQ_W-1:0]       look_head;
  logic                   look_head_valid;
  logic [SEQ_W-1:0]       behind;
  logic                   stale;
  logic [SEQ_W-1:0]       head_copy [N_CTX];
  logic [N_CTX-1:0]       head_copy_valid;
  logic [SEQ_W-1:0]       copy_head;
  logic                   copy_valid;

  // writer
  logic                   head_sop;
  logic                   head_known;
  logic                   head_drop;
  logic                   head_stale;
  logic                   cell_open;
  logic                   cell_keep;
  logic                   cell_bad;            // counted HDR_BAD at the header check
  logic                   cell_stale;
  logic                   cell_full;
  logic [ROW_W-1:0]       cell_row;
  logic                   cell_bank;
  logic [SLOT_W-1:0]      cell_slot;
  logic [CTX_W-1:0]       cell_ctx;
  logic [SEQ_W-1:0]       cell_seq;
  logic                   prefer;
  logic [1:0]             ready_bank;
  logic [1:0]             read_bank;
  logic [1:0]             usable;              // a free slot, and row 0 can go now
  logic [1:0]             quiet;               // usable, and no read granted
  logic                   pick_bank;
  logic                   pick_any;
  logic                   new_keep;
  logic                   pop_sop;
  logic                   pop_body;
  logic                   write_row;
  logic                   write_bank;
  logic                   cut;
  logic                   last_row;
  logic [255:0]           out_row;

  // free lists
  logic [1:0][N_SLOT-1:0] free_mask;
  logic [1:0][N_SLOT-1:0] free_base;
  logic [1:0][N_SLOT-1:0] free_taken;
  logic [1:0][SLOT_W-1:0] first_base;
  logic [1:0][SLOT_W-1:0] first_taken;
  logic [1:0][SLOT_W-1:0] first_free;
  logic [1:0]             has_free;
  logic [1:0]             allocate;
  logic                   release_valid;
  logic                   release_bank;
  logic [SLOT_W-1:0]      release_slot;
  logic                   cut_valid;
  logic                   cut_bank;
  logic [SLOT_W-1:0]      cut_slot;

  // descriptor posting and merge
  logic                   post_valid;
  logic                   post_bank;
  logic [CTX_W-1:0]       post_ctx;
  logic [SEQ_W-1:0]       post_seq;
  logic [SLOT_W-1:0]      post_slot;
  logic                   merge_bank [4];
  logic [CTX_W-1:0]       merge_ctx [4];
  logic [SEQ_W-1:0]       merge_seq [4];
  logic [SLOT_W-1:0]      merge_slot [4];
  logic [1:0]             merge_head;
  logic [1:0]             merge_tail;
  logic [2:0]             merge_count;
  logic [1:0]             merge_second;
  logic                   merge_pop;

  // SLOT ENCODER
  // The lowest free slot is found by a tree of four-bit encoders, so the
  // allocation loop does not ripple through all 32 slots.
  function automatic logic [1:0] nibble_low(input logic [2:0] bits);
    return {!bits[0] && !bits[1], !bits[0] && (bits[1] || !bits[2])};
  endfunction

  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [N_SLOT-1:0] mask);
    logic [6:0]      group_any;
    logic [7:0][1:0] group_low;
    logic [2:0]      half;
    logic [2:0]      group;
    for (int j = 0; j < 8; j++) begin
      group_low[j] = nibble_low(mask[4*j +: 3]);
    end
    for (int j = 0; j < 7; j++) begin
      group_any[j] = |mask[4*j +: 4];
    end
    group[2]   = !(|group_any[3:0]);
    half       = group[2] ? group_any[6:4] : group_any[2:0];
    group[1:0] = nibble_low(half);
    return {group, group_low[group]};
  endfunction

  // PORT REGISTERS
  assign accept   = hp_valid && hp_ready;
  assign hp_ready = ready_q && port_rst_n;

  // The data register loads every cycle: a held word has already moved on to the buffer.
  always_ff @(posedge core_clk) begin
    in_data <= hp_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
    end else begin
      in_valid <= accept;
      in_sop   <= hp_sop;
    end
  end

  // BUFFER OCCUPANCY
  // Ready is a flop, so it may only rise when the buffer can take the word in
  // the port register and one more. Every outcome of the pop and of the word
  // taken at the port is worked out ahead, and the late pop and the port's
  // valid only select one, which keeps the adder and the compare off both the
  // writer's path and the port's input budget.
  logic [PTR_W:0]         count_in;
  logic [PTR_W:0]         count_in_popped;
  logic [1:0]             ready_kept;          // by the word taken now
  logic [1:0]             ready_popped;

  assign count_in        = count + {{PTR_W{1'b0}}, in_valid};
  assign count_in_popped = count_in - 1'b1;
  assign ready_kept[0]   = count_in <= (PTR_W + 1)'(DEPTH - 1);
  assign ready_kept[1]   = count_in <= (PTR_W + 1)'(DEPTH - 2);
  assign ready_popped[0] = count_in_popped <= (PTR_W + 1)'(DEPTH - 1);
  assign ready_popped[1] = count_in_popped <= (PTR_W + 1)'(DEPTH - 2);
  assign count_next      = pop ? count_in_popped : count_in;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      read_onehot <= DEPTH'(1);
      count       <= '0;
      not_empty   <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr    <= read_ptr + 1'b1;
        read_onehot <= {read_onehot[DEPTH-2:0], read_onehot[DEPTH-1]};
      end
      count     <= count_next;
      not_empty <= count_next != '0;
      ready_q   <= pop ? ready_popped[accept] : ready_kept[accept];
    end
  end

  // ROW BUFFER
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      row_data[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_sop   <= '0;
      row_known <= '0;
    end else begin
      if (in_valid) begin
        row_sop[write_ptr]   <= in_sop;
        row_known[write_ptr] <= 1'b0;
      end
      if (look_valid) begin
        row_known[look_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (look_valid) begin
      row_drop[look_tag]     <= look_bad || stale;
      row_stale[look_tag]    <= stale;
      row_flip[look_tag]     <= look_flip;
      row_flip_bit[look_tag] <= look_flip_bit;
      row_ctx[look_tag]      <= look_ctx;
      row_seq[look_tag]      <= look_seq;
    end
  end

  // HEADER CHECK
  // The correction is kept as a bit index and applied when row 0 leaves.
  // Only the first word of a cell enters the check. Its decision is written
  // back into the buffer entry, which cannot leave before the decision is there.
  rau_hp_secded #(
    .TAG_W (PTR_W)
  ) u_secded (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid && in_sop),
    .in_tag        (write_ptr),
    .in_header     (in_data[63:0]),
    .in_check      (in_data[71:64]),
    .out_valid     (check_valid),
    .out_tag       (check_tag),
    .out_ctx       (check_ctx),
    .out_seq       (check_seq),
    .out_corrected (check_corrected),
    .out_bad       (check_bad),
    .out_flip      (check_flip),
    .out_flip_bit  (check_flip_bit)
  );

  // HEAD COPY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_copy_valid <= '0;
    end else if (hd_valid) begin
      head_copy_valid[hd_ctx] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hd_valid) begin
      head_copy[hd_ctx] <= hd_seq;
    end
  end

  // CONTEXT AND HEAD LOOKUP
  always_comb begin
    copy_head  = '0;
    copy_valid = 1'b0;
    for (int c = 0; c < N_CTX; c++) begin
      copy_head  = copy_head | (head_copy[c] & {SEQ_W{check_ctx[CTX_W-1:0] == CTX_W'(c)}});
      copy_valid = copy_valid | (head_copy_valid[c] && check_ctx[CTX_W-1:0] == CTX_W'(c));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      look_valid      <= 1'b0;
      look_tag        <= '0;
      look_bad        <= 1'b0;
      look_corrected  <= 1'b0;
      look_flip       <= 1'b0;
      look_flip_bit   <= '0;
      look_ctx        <= '0;
      look_seq        <= '0;
      look_head       <= '0;
      look_head_valid <= 1'b0;
    end else begin
      look_valid      <= check_valid;
      look_tag        <= check_tag;
      look_bad        <= check_bad || ({1'b0, check_ctx} >= 8'(N_CTX));
      look_corrected  <= check_corrected;
      look_flip       <= check_flip;
      look_flip_bit   <= check_flip_bit;
      look_ctx        <= check_ctx[CTX_W-1:0];
      look_seq        <= check_seq;
      look_head       <= copy_head;
      look_head_valid <= copy_valid;
    end
  end

  // A lagging copy is safe because it only ever judges cells behind the head.
  assign behind = look_seq - look_head;
  assign stale  = look_head_valid && behind[SEQ_W-1] && !look_bad;

  // WRITER
  // The head row's flags come through the one-hot pointer, which keeps the
  // pointer decode off the pop decision.
  assign head_sop   = not_empty && |(row_sop & read_onehot);
  assign head_known = |(row_known & read_onehot);
  assign head_drop  = |(row_drop & read_onehot);
  assign head_stale = |(row_stale & read_onehot);

  // Reads take a bank first, so a new cell goes where it can start now and
  // no read is granted, the bank in turn first. Failing that it takes a bank
  // that can start now, and only then waits for the bank in turn.
  assign usable = has_free & ready_bank;
  assign quiet  = usable & ~read_bank;

  always_comb begin
    if (quiet[prefer]) begin
      pick_bank = prefer;
    end else if (quiet[!prefer]) begin
      pick_bank = !prefer;
    end else if (usable[prefer]) begin
      pick_bank = prefer;
    end else if (usable[!prefer]) begin
      pick_bank = !prefer;
    end else begin
      pick_bank = has_free[prefer] ? prefer : !prefer;
    end
  end

  assign pick_any  = has_free[0] || has_free[1];
  assign new_keep  = !head_drop && pick_any;

  assign pop_sop  = head_sop && head_known && (!new_keep || ready_bank[pick_bank]);
  assign pop_body = not_empty && !(|(row_sop & read_onehot)) && (!(cell_open && cell_keep) || ready_bank[cell_bank]);
  assign pop      = pop_sop || pop_body;

  assign write_row  = (pop_sop && new_keep) || (pop_body && cell_open && cell_keep);
  assign write_bank = pop_sop ? pick_bank : cell_bank;
  assign cut        = pop_sop && cell_open;
  assign last_row   = pop_body && cell_open && (cell_row == ROW_W'(ROWS - 1));

  always_comb begin
    out_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_row = out_row | (row_data[i] & {256{read_ptr == PTR_W'(i)}});
    end
    out_row[63:0]  = out_row[63:0] ^ (64'(row_sop[read_ptr] && row_flip[read_ptr]) << row_flip_bit[read_ptr]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_bank <= '0;
      read_bank  <= '0;
      cell_open  <= 1'b0;
      cell_keep  <= 1'b0;
      cell_bad   <= 1'b0;
      cell_stale <= 1'b0;
      cell_full  <= 1'b0;
      cell_row   <= '0;
      cell_bank  <= 1'b0;
      cell_slot  <= '0;
      cell_ctx   <= '0;
      cell_seq   <= '0;
      prefer     <= 1'b0;
    end else begin
      ready_bank <= bw_ready;
      read_bank  <= rd_busy;
      if (pop_sop) begin
        cell_open  <= 1'b1;
        cell_keep  <= new_keep;
        cell_bad   <= head_drop && !head_stale;
        cell_stale <= head_stale;
        cell_full  <= !head_drop && !pick_any;
        cell_row   <= ROW_W'(1);
        cell_ctx   <= row_ctx[read_ptr];
        cell_seq   <= row_seq[read_ptr];
        if (new_keep) begin
          cell_bank <= pick_bank;
          cell_slot <= first_free[pick_bank];
          prefer    <= !pick_bank;
        end
      end else if (pop_body && cell_open) begin
        cell_row <= cell_row + 1'b1;
        if (last_row) begin
          cell_open <= 1'b0;
        end
      end
    end
  end

  // Bank write registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bw_valid <= '0;
      bw_addr  <= '0;
    end else begin
      bw_valid[0] <= write_row && !write_bank;
      bw_valid[1] <= write_row && write_bank;
      if (write_row) begin
        bw_addr <= pop_sop ? {first_free[pick_bank], ROW_W'(0)} : {cell_slot, cell_row};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    bw_data <= out_row;
  end

  // FREE LISTS
  // Frees from the release engine and from a cell cut short are registered
  // first. Both allocation outcomes are prepared from registers, so the
  // writer's decision only picks one of them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_valid <= 1'b0;
      release_bank  <= 1'b0;
      release_slot  <= '0;
      cut_valid     <= 1'b0;
      cut_bank      <= 1'b0;
      cut_slot      <= '0;
    end else begin
      release_valid <= hf_valid;
      release_bank  <= hf_bank;
      release_slot  <= hf_slot;
      cut_valid     <= cut && cell_keep;
      cut_bank      <= cell_bank;
      cut_slot      <= cell_slot;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_free
    always_comb begin
      free_base[b] = free_mask[b];
      if (release_valid && release_bank == 1'(b)) begin
        free_base[b][release_slot] = 1'b1;
      end
      if (cut_valid && cut_bank == 1'(b)) begin
        free_base[b][cut_slot] = 1'b1;
      end
      free_taken[b] = free_base[b];
      free_taken[b][first_free[b]] = 1'b0;
    end

    assign first_base[b]  = lowest_slot(free_base[b]);
    assign first_taken[b] = lowest_slot(free_taken[b]);
    assign allocate[b]    = pop_sop && new_keep && (pick_bank == 1'(b));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        free_mask[b]  <= '1;
        first_free[b] <= '0;
        has_free[b]   <= 1'b1;
      end else if (allocate[b]) begin
        free_mask[b]  <= free_taken[b];
        first_free[b] <= first_taken[b];
        has_free[b]   <= |free_taken[b];
      end else begin
        free_mask[b]  <= free_base[b];
        first_free[b] <= first_base[b];
        has_free[b]   <= |free_base[b];
      end
    end
  end

  // DESCRIPTOR POSTING
  // The descriptor follows its last row by one cycle, so the bank has seen the
  // row before it holds the descriptor.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      post_valid <= 1'b0;
      post_bank  <= 1'b0;
      post_ctx   <= '0;
      post_seq   <= '0;
      post_slot  <= '0;
      arr_valid  <= '0;
      arr_ctx    <= '0;
      arr_seq    <= '0;
      arr_slot   <= '0;
    end else begin
      post_valid <= last_row && cell_keep;
      if (last_row) begin
        post_bank <= cell_bank;
        post_ctx  <= cell_ctx;
        post_seq  <= cell_seq;
        post_slot <= cell_slot;
      end
      arr_valid[0] <= post_valid && !post_bank;
      arr_valid[1] <= post_valid && post_bank;
      if (post_valid) begin
        arr_ctx  <= post_ctx;
        arr_seq  <= post_seq;
        arr_slot <= post_slot;
      end
    end
  end

  // DESCRIPTOR MERGE
  // Both hold stages could release in one cycle. The writer posts at most
  // one descriptor every eight cycles, so four entries never fill.
  assign merge_pop    = (merge_count != '0);
  assign merge_second = hold_valid[0] ? merge_tail + 1'b1 : merge_tail;

  always_ff @(posedge core_clk) begin
    if (hold_valid[0]) begin
      merge_bank[merge_tail] <= 1'b0;
      merge_ctx[merge_tail]  <= hold_ctx[0];
      merge_seq[merge_tail]  <= hold_seq[0];
      merge_slot[merge_tail] <= hold_slot[0];
    end
    if (hold_valid[1]) begin
      merge_bank[merge_second] <= 1'b1;
      merge_ctx[merge_second]  <= hold_ctx[1];
      merge_seq[merge_second]  <= hold_seq[1];
      merge_slot[merge_second] <= hold_slot[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_head  <= '0;
      merge_tail  <= '0;
      merge_count <= '0;
      ha_valid    <= 1'b0;
      ha_bank     <= 1'b0;
      ha_ctx      <= '0;
      ha_seq      <= '0;
      ha_slot     <= '0;
    end else begin
      merge_tail  <= merge_tail + 2'(hold_valid[0]) + 2'(hold_valid[1]);
      merge_count <= merge_count + 3'(hold_valid[0]) + 3'(hold_valid[1]) - 3'(merge_pop);
      if (merge_pop) begin
        merge_head <= merge_head + 1'b1;
      end
      ha_valid <= merge_pop;
      if (merge_pop) begin
        ha_bank <= merge_bank[merge_head];
        ha_ctx  <= merge_ctx[merge_head];
        ha_seq  <= merge_seq[merge_head];
        ha_slot <= merge_slot[merge_head];
      end
    end
  end

  // EVENTS
  // A cell cut short by the next hp_sop counts as HDR_BAD, so STALE and FULL
  // wait for the last row.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_hp  <= '0;
      ev_cut <= 1'b0;
    end else begin
      ev_hp               <= '0;
      ev_hp[EV_STALE]     <= last_row && cell_stale;
      ev_hp[EV_HDR_BAD]   <= look_valid && look_bad;
      ev_hp[EV_HDR_CORR]  <= look_valid && look_corrected && !look_bad;
      ev_hp[EV_FULL]      <= last_row && cell_full;
      ev_cut              <= cut && !cell_bad;
    end
  end

  // CHECKS
  // Checks start after the first reset, so that a random start state
  // cannot fire them.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && checks_on) begin
      assert (read_onehot == DEPTH'(1) << read_ptr);
      assert (not_empty == (count != '0));
    end
  end
`endif

endmodule

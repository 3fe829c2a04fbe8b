// Slot allocation, bank row writes and arrival descriptors.
module port_alloc
  import rau_pkg::*;
(
  input  logic             cclk,
  input  logic             rst_n,
  output logic             bw_valid,
  output logic [7:0]       bw_addr,
  output logic [255:0]     bw_data,
  input  logic             bw_ready,
  output logic             arr_valid,
  output logic [CTX_W-1:0] arr_ctx,
  output logic [SEQ_W-1:0] arr_seq,
  output logic [4:0]       arr_slot,
  output logic             arr_lost,
  input  logic             fr_valid,
  input  logic [4:0]       fr_slot,
  output logic             row_ready,
  input  logic             row_valid,
  input  logic [2:0]       row_index,
  input  logic [255:0]     row_data,
  input  logic [CTX_W-1:0] cell_ctx,
  input  logic [SEQ_W-1:0] cell_seq,
  input  logic             cell_hdr_bad,
  input  logic             cell_end,
  input  logic             cell_crc_ok,
  input  logic             cell_lane_error,
  input  logic             cell_abort,
  input  logic             ctx_bad,
  input  logic             stale,
  output logic             drop_stale,
  output logic             drop_hdr_bad,
  output logic             drop_crc,
  output logic             drop_full
);

  // INPUT REGISTERS
  logic       bw_ready_q;
  logic       fr_valid_q;
  logic [4:0] fr_slot_q;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      bw_ready_q <= 1'b0;
      fr_valid_q <= 1'b0;
    end else begin
      bw_ready_q <= bw_ready;
      fr_valid_q <= fr_valid;
    end
  end

  always_ff @(posedge cclk) begin
    fr_slot_q <= fr_slot;
  end

  // FREE SLOT
  // The candidate is one cycle behind the mask, so it is not used in the
  // cycle after an allocation. Cells are at least eight cycles apart.
  logic [31:0] free_mask;
  logic [4:0]  free_slot;
  logic        free_any;
  logic [4:0]  lowest_slot;
  logic        lowest_any;
  logic        took;

  always_comb begin
    lowest_slot = 5'd0;
    lowest_any  = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      if (free_mask[i]) begin
        lowest_slot = 5'(i);
        lowest_any  = 1'b1;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      free_slot <= 5'd0;
      free_any  <= 1'b0;
    end else begin
      free_slot <= lowest_slot;
      free_any  <= lowest_any;
    end
  end

  // CELL STATE
  logic       header_bad;
  logic       take;
  logic       has_slot;
  logic [4:0] slot;
  logic       row_write;
  logic [4:0] row_slot;

  assign header_bad = cell_hdr_bad | ctx_bad;
  assign take       = row_valid && row_index == 3'd0 && !header_bad && free_any && !took;
  assign row_write  = take | (row_valid & has_slot);
  assign row_slot   = take ? free_slot : slot;

  // CELL OUTCOME
  logic post;
  logic lost;
  logic release_slot;

  always_comb begin
    drop_hdr_bad  = 1'b0;
    drop_crc      = 1'b0;
    drop_stale    = 1'b0;
    drop_full     = 1'b0;
    post          = 1'b0;
    lost          = 1'b0;
    if (cell_end) begin
      if (header_bad) begin
        drop_hdr_bad = 1'b1;
      end else if (cell_lane_error) begin
        drop_crc = 1'b1;
      end else if (stale) begin
        drop_stale = 1'b1;
      end else if (!cell_crc_ok) begin
        drop_crc = 1'b1;
        post     = 1'b1;
        lost     = 1'b1;
      end else if (!has_slot) begin
        drop_full = 1'b1;
      end else begin
        post = 1'b1;
      end
    end
  end

  assign release_slot = has_slot & (cell_abort | (cell_end & (lost | !post)));

  // A local free reaches the mask one cycle later, which keeps the outcome
  // logic, fed from the FIFO macro's output, off the mask's enables.
  logic       release_q;
  logic [4:0] release_slot_q;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= release_slot;
    end
  end

  always_ff @(posedge cclk) begin
    release_slot_q <= slot;
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      took     <= 1'b0;
      has_slot <= 1'b0;
      slot     <= 5'd0;
    end else begin
      took <= take;
      if (take) begin
        has_slot <= 1'b1;
        slot     <= free_slot;
      end else if (cell_abort | cell_end) begin
        has_slot <= 1'b0;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else begin
      if (take) begin
        free_mask[free_slot] <= 1'b0;
      end
      if (release_q) begin
        free_mask[release_slot_q] <= 1'b1;
      end
      if (fr_valid_q) begin
        free_mask[fr_slot_q] <= 1'b1;
      end
    end
  end

  // ROW WRITE
  // A row that meets a low bw_ready_q waits in one pending register. Reads
  // stop while it is full, and a row completes only on every other word, so
  // the one read still in flight never brings a second row behind it.
  logic         pend_valid;
  logic [7:0]   pend_addr;
  logic [255:0] pend_data;
  logic         launch_pend;
  logic         launch_row;
  logic         hold_row;

  assign row_ready   = !pend_valid;
  assign launch_pend = pend_valid & bw_ready_q;
  assign launch_row  = row_write & bw_ready_q & !pend_valid;
  assign hold_row    = row_write & !launch_row;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      bw_valid   <= 1'b0;
      bw_addr    <= 8'd0;
    end else begin
      pend_valid <= hold_row | (pend_valid & !launch_pend);
      bw_valid   <= launch_pend | launch_row;
      if (launch_pend) begin
        bw_addr <= pend_addr;
      end else if (launch_row) begin
        bw_addr <= {row_slot, row_index};
      end
    end
  end

  // The data registers load on flop-driven selects only, because the row
  // arrives straight from the FIFO macro's output late in the cycle.
  always_ff @(posedge cclk) begin
    if (launch_pend) begin
      bw_data <= pend_data;
    end else begin
      bw_data <= row_data;
    end
  end

  always_ff @(posedge cclk) begin
    if (!pend_valid) begin
      pend_addr <= {row_slot, row_index};
      pend_data <= row_data;
    end
  end

  // DESCRIPTOR
  // The descriptor leaves one cycle after the cell's last row. Its fields
  // load at every cell end, because the next end is always later than the
  // post: reads stop while the last row waits in the pending register.
  logic post_wait;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      post_wait <= 1'b0;
      arr_valid <= 1'b0;
      arr_ctx   <= '0;
      arr_seq   <= '0;
      arr_slot  <= 5'd0;
      arr_lost  <= 1'b0;
    end else begin
      post_wait <= post | (post_wait & pend_valid);
      arr_valid <= post_wait & !pend_valid;
      if (cell_end) begin
        arr_ctx  <= cell_ctx;
        arr_seq  <= cell_seq;
        arr_slot <= slot;
        arr_lost <= lost;
      end
    end
  end

endmodule

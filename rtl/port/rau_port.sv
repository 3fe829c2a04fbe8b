// Port partition that takes one fabric lane into its own buffer bank.
module rau_port
  import rau_pkg::*;
(
  input  logic             cclk,
  input  logic             lclk,
  input  logic             crst_n,
  input  logic             lrst_n,
  input  logic [127:0]     ln_data,
  input  logic [9:0]       ln_sb,
  input  logic             ln_valid,
  output logic             bw_valid,
  output logic [7:0]       bw_addr,
  output logic [255:0]     bw_data,
  input  logic             bw_ready,
  output logic             bw_urgent,
  output logic             arr_valid,
  output logic [CTX_W-1:0] arr_ctx,
  output logic [SEQ_W-1:0] arr_seq,
  output logic [4:0]       arr_slot,
  output logic             arr_lost,
  input  logic             fr_valid,
  input  logic [4:0]       fr_slot,
  input  logic             hd_valid,
  input  logic [CTX_W-1:0] hd_ctx,
  input  logic [SEQ_W-1:0] hd_seq,
  output logic [7:0]       ev_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]       scan_out
);

  // RESET REGISTERS
  logic core_rst_n;
  logic lane_rst_n;

  always_ff @(posedge cclk) begin
    core_rst_n <= crst_n;
  end

  always_ff @(posedge lclk) begin
    lane_rst_n <= lrst_n;
  end

  // LANE RECEIVER
  logic         wr_rst_n;
  logic         wr_clear_n;
  logic         wr_en;
  logic [137:0] wr_word;
  logic         wr_full;
  logic [2:0]   overflow_gray;
  logic [2:0]   abort_gray;
  logic [2:0]   corrected_gray;

  port_rx u_rx (
    .lclk           (lclk),
    .rst_n          (wr_rst_n),
    .clear_n        (wr_clear_n),
    .ln_data        (ln_data),
    .ln_sb          (ln_sb),
    .ln_valid       (ln_valid),
    .wr_full        (wr_full),
    .wr_en          (wr_en),
    .wr_word        (wr_word),
    .overflow_gray  (overflow_gray),
    .abort_gray     (abort_gray),
    .corrected_gray (corrected_gray)
  );

  // LANE FIFO
  logic         rd_rst_n;
  logic         rd_en;
  logic         rd_empty;
  logic [137:0] rd_word;

  port_fifo u_fifo (
    .lclk       (lclk),
    .lane_rst_n (lane_rst_n),
    .wr_rst_n   (wr_rst_n),
    .wr_clear_n (wr_clear_n),
    .wr_en      (wr_en),
    .wr_word    (wr_word),
    .wr_full    (wr_full),
    .cclk       (cclk),
    .core_rst_n (core_rst_n),
    .rd_rst_n   (rd_rst_n),
    .rd_en      (rd_en),
    .rd_empty   (rd_empty),
    .rd_word    (rd_word),
    .rd_urgent  (bw_urgent)
  );

  // GEARBOX
  logic         row_ready;
  logic         row_valid;
  logic [2:0]   row_index;
  logic [255:0] row_data;
  logic [6:0]   cell_ctx;
  logic [15:0]  cell_seq;
  logic         cell_hdr_bad;
  logic         cell_end;
  logic         cell_crc_ok;
  logic         cell_lane_error;
  logic         cell_abort;

  port_gear u_gear (
    .cclk            (cclk),
    .rst_n           (core_rst_n),
    .flush_n         (rd_rst_n),
    .rd_empty        (rd_empty),
    .rd_en           (rd_en),
    .rd_word         (rd_word),
    .row_ready       (row_ready),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_data        (row_data),
    .cell_ctx        (cell_ctx),
    .cell_seq        (cell_seq),
    .cell_hdr_bad    (cell_hdr_bad),
    .cell_end        (cell_end),
    .cell_crc_ok     (cell_crc_ok),
    .cell_lane_error (cell_lane_error),
    .cell_abort      (cell_abort)
  );

  // STALE FILTER
  logic ctx_bad;
  logic stale;

  port_filter u_filter (
    .cclk     (cclk),
    .rst_n    (core_rst_n),
    .hd_valid (hd_valid),
    .hd_ctx   (hd_ctx),
    .hd_seq   (hd_seq),
    .cell_ctx (cell_ctx),
    .cell_seq (cell_seq),
    .ctx_bad  (ctx_bad),
    .stale    (stale)
  );

  // SLOTS AND BANK WRITES
  logic drop_stale;
  logic drop_hdr_bad;
  logic drop_crc;
  logic drop_full;

  port_alloc u_alloc (
    .cclk            (cclk),
    .rst_n           (core_rst_n),
    .bw_valid        (bw_valid),
    .bw_addr         (bw_addr),
    .bw_data         (bw_data),
    .bw_ready        (bw_ready),
    .arr_valid       (arr_valid),
    .arr_ctx         (arr_ctx),
    .arr_seq         (arr_seq),
    .arr_slot        (arr_slot),
    .arr_lost        (arr_lost),
    .fr_valid        (fr_valid),
    .fr_slot         (fr_slot),
    .row_ready       (row_ready),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_data        (row_data),
    .cell_ctx        (cell_ctx[CTX_W-1:0]),
    .cell_seq        (cell_seq),
    .cell_hdr_bad    (cell_hdr_bad),
    .cell_end        (cell_end),
    .cell_crc_ok     (cell_crc_ok),
    .cell_lane_error (cell_lane_error),
    .cell_abort      (cell_abort),
    .ctx_bad         (ctx_bad),
    .stale           (stale),
    .drop_stale      (drop_stale),
    .drop_hdr_bad    (drop_hdr_bad),
    .drop_crc        (drop_crc),
    .drop_full       (drop_full)
  );

  // EVENTS
  port_events u_events (
    .cclk           (cclk),
    .rst_n          (core_rst_n),
    .drop_stale     (drop_stale),
    .drop_hdr_bad   (drop_hdr_bad),
    .drop_crc       (drop_crc),
    .drop_full      (drop_full),
    .overflow_gray  (overflow_gray),
    .abort_gray     (abort_gray),
    .corrected_gray (corrected_gray),
    .ev_valid       (ev_valid)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 2'b00;

endmodule

// Top level of the reassembly and ordering unit.
module rau_top
  import rau_pkg::*;
(
  input  logic         cclk_a,
  input  logic         cclk_b,
  input  logic         crst_n,
  input  logic         lclk0,
  input  logic         lclk1,
  input  logic         lclk2,
  input  logic         lclk3,
  input  logic         lclk4,
  input  logic         lclk5,
  input  logic         lclk6,
  input  logic         lclk7,
  input  logic         lrst0_n,
  input  logic         lrst1_n,
  input  logic         lrst2_n,
  input  logic         lrst3_n,
  input  logic         lrst4_n,
  input  logic         lrst5_n,
  input  logic         lrst6_n,
  input  logic         lrst7_n,
  input  logic [127:0] fab0_data,
  input  logic [127:0] fab1_data,
  input  logic [127:0] fab2_data,
  input  logic [127:0] fab3_data,
  input  logic [127:0] fab4_data,
  input  logic [127:0] fab5_data,
  input  logic [127:0] fab6_data,
  input  logic [127:0] fab7_data,
  input  logic [9:0]   fab0_sb,
  input  logic [9:0]   fab1_sb,
  input  logic [9:0]   fab2_sb,
  input  logic [9:0]   fab3_sb,
  input  logic [9:0]   fab4_sb,
  input  logic [9:0]   fab5_sb,
  input  logic [9:0]   fab6_sb,
  input  logic [9:0]   fab7_sb,
  input  logic         fab0_valid,
  input  logic         fab1_valid,
  input  logic         fab2_valid,
  input  logic         fab3_valid,
  input  logic         fab4_valid,
  input  logic         fab5_valid,
  input  logic         fab6_valid,
  input  logic         fab7_valid,
  input  logic [255:0] hp_data,
  input  logic         hp_sop,
  input  logic         hp_valid,
  output logic         hp_ready,
  output logic [511:0] eg_data,
  output logic         eg_sop,
  output logic         eg_valid,
  input  logic         eg_ready,
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,              // bits 16 to 19 feed the top's own chains, stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int DESC_W    = CTX_W + SEQ_W + SLOT_W + 1;   // port banks, with the lost flag
  localparam int HP_DESC_W = CTX_W + SEQ_W + SLOT_W;       // hairpin banks

  // clocks and resets
  logic                                core_clk;
  logic [N_PORT-1:0]                   lane_clk;
  logic                                reg_clk;
  logic                                core_rst_n;
  logic                                port_rst_n;
  logic [N_PORT-1:0]                   lane_rst_n;
  logic                                reg_rst_n;
  logic                                core_power_rst_n;
  logic [1:0]                          clock_status;
  logic                                rate_mode;

  // lane pins
  logic [N_PORT-1:0]                   lclk;
  logic [N_PORT-1:0]                   lrst_n;
  logic [N_PORT-1:0][127:0]            fab_data;
  logic [N_PORT-1:0][9:0]              fab_sb;
  logic [N_PORT-1:0]                   fab_valid;

  // partitions
  logic [N_PORT-1:0]                   part_bw_valid;
  logic [N_PORT-1:0][7:0]              part_bw_addr;
  logic [N_PORT-1:0][255:0]            part_bw_data;
  logic [N_PORT-1:0]                   part_bw_urgent;
  logic [N_PORT-1:0]                   part_arr_valid;
  logic [N_PORT-1:0][CTX_W-1:0]        part_arr_ctx;
  logic [N_PORT-1:0][SEQ_W-1:0]        part_arr_seq;
  logic [N_PORT-1:0][SLOT_W-1:0]       part_arr_slot;
  logic [N_PORT-1:0]                   part_arr_lost;
  logic [N_PORT-1:0][7:0]              part_ev;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_PORT-1:0][1:0]              part_scan_out;   // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  // banks
  logic [N_BANK-1:0]                   bank_bw_valid;
  logic [N_BANK-1:0][7:0]              bank_bw_addr;
  logic [N_BANK-1:0][255:0]            bank_bw_data;
  logic [N_BANK-1:0]                   bank_bw_ready;
  logic [N_BANK-1:0]                   bank_arr_in_valid;
  logic [N_PORT-1:0][DESC_W-1:0]       bank_arr_in_desc;
  logic [1:0][HP_DESC_W-1:0]           hp_arr_desc;
  logic [N_BANK-1:0]                   bank_arr_out_valid;
  logic [N_PORT-1:0][DESC_W-1:0]       bank_arr_out_desc;
  logic [1:0][HP_DESC_W-1:0]           hp_hold_desc;
  logic [N_BANK-1:0]                   bank_rd_ahead;
  logic [N_BANK-1:0]                   bank_rd_en;
  logic [N_BANK-1:0][7:0]              bank_rd_addr;
  logic [N_BANK-1:0][255:0]            bank_rd_data;

  // descriptors, frees and heads along the strip
  logic [N_PORT-1:0]                   fa_valid;
  logic [N_PORT-1:0][CTX_W-1:0]        fa_ctx;
  logic [N_PORT-1:0][SEQ_W-1:0]        fa_seq;
  logic [N_PORT-1:0][SLOT_W-1:0]       fa_slot;
  logic [N_PORT-1:0]                   fa_lost;
  logic [N_PORT-1:0]                   rel_fr_valid;
  logic [N_PORT-1:0][SLOT_W-1:0]       rel_fr_slot;
  logic [N_PORT-1:0]                   fr_valid;
  logic [N_PORT-1:0][SLOT_W-1:0]       fr_slot;
  logic                                rel_hd_valid;
  logic [CTX_W-1:0]                    rel_hd_ctx;
  logic [SEQ_W-1:0]                    rel_hd_seq;
  logic [N_PORT-1:0]                   hd_valid;
  logic [N_PORT-1:0][CTX_W-1:0]        hd_ctx;
  logic [N_PORT-1:0][SEQ_W-1:0]        hd_seq;

  // hairpin
  logic [1:0]                          hp_bw_valid;
  logic [7:0]                          hp_bw_addr;
  logic [255:0]                        hp_bw_data;
  logic [1:0]                          hp_arr_valid;
  logic [CTX_W-1:0]                    hp_arr_ctx;
  logic [SEQ_W-1:0]                    hp_arr_seq;
  logic [SLOT_W-1:0]                   hp_arr_slot;
  logic [1:0][CTX_W-1:0]               hp_hold_ctx;
  logic [1:0][SEQ_W-1:0]               hp_hold_seq;
  logic [1:0][SLOT_W-1:0]              hp_hold_slot;
  logic                                ha_valid;
  logic [CTX_W-1:0]                    ha_ctx;
  logic [SEQ_W-1:0]                    ha_seq;
  logic                                ha_bank;
  logic [SLOT_W-1:0]                   ha_slot;
  logic                                hf_valid;
  logic                                hf_bank;
  logic [SLOT_W-1:0]                   hf_slot;
  logic [N_CLASS-1:0]                  ev_hp;
  logic                                ev_cut;

  // release, read path and egress
  logic                                gr_valid;
  logic                                gr_lane;
  logic [BANK_W-1:0]                   gr_bank;
  logic [SLOT_W-1:0]                   gr_slot;
  logic [1:0]                          lane_free;
  logic [N_BANK-1:0]                   bank_busy;
  logic [1:0]                          done_valid;
  logic [1:0][BANK_W-1:0]              done_bank;
  logic [1:0][SLOT_W-1:0]              done_slot;
  logic [1:0]                          rq_valid;
  logic [1:0][BANK_W-1:0]              rq_bank;
  logic [1:0][7:0]                     rq_addr;
  logic [1:0]                          rt_valid;
  logic [1:0][255:0]                   rt_data;
  logic [1:0]                          win_ren;
  logic [1:0][CTX_W-1:0]               win_raddr;
  logic [1:0][2*WIN-1:0]               win_rdata;
  logic [1:0]                          win_wen;
  logic [1:0][CTX_W-1:0]               win_waddr;
  logic [1:0][2*WIN-1:0]               win_wdata;
  logic [1:0][2*WIN-1:0]               win_wmask;
  logic [1:0][1:0]                     sl_ce;
  logic [1:0][1:0]                     sl_we;
  logic [1:0][1:0][CTX_W+1:0]          sl_addr;
  logic [1:0][1:0][63:0]               sl_wd;
  logic [1:0][1:0][63:0]               sl_rd;

  // registers and events
  logic [2*N_CTX-1:0]                  reg_prio;
  logic [15:0]                         reg_hole_timeout;
  logic [2*N_CTX-1:0]                  prio;
  logic [15:0]                         hole_timeout;
  logic [N_PORT:0]                     rel_ev_stale;
  logic [N_PORT:0]                     rel_ev_dup;
  logic [N_PORT:0]                     rel_ev_beyond;
  logic                                rel_skip;
  logic [N_PORT-1:0][7:0]              part_ev_q;
  logic [8:0][7:0]                     ev_part;
  logic [8:0][7:0]                     ev_top;

  // PIN GROUPS
  assign lclk      = {lclk7, lclk6, lclk5, lclk4, lclk3, lclk2, lclk1, lclk0};
  assign lrst_n    = {lrst7_n, lrst6_n, lrst5_n, lrst4_n, lrst3_n, lrst2_n, lrst1_n, lrst0_n};
  assign fab_data  = {fab7_data, fab6_data, fab5_data, fab4_data, fab3_data, fab2_data, fab1_data, fab0_data};
  assign fab_sb    = {fab7_sb, fab6_sb, fab5_sb, fab4_sb, fab3_sb, fab2_sb, fab1_sb, fab0_sb};
  assign fab_valid = {fab7_valid, fab6_valid, fab5_valid, fab4_valid, fab3_valid, fab2_valid, fab1_valid, fab0_valid};

  // The flow stitches every chain, so the RTL ties the chain outputs.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  rau_clocks u_clocks (
    .cclk_a           (cclk_a),
    .cclk_b           (cclk_b),
    .lclk             (lclk),
    .rclk             (rclk),
    .tclk             (tclk),
    .crst_n           (crst_n),
    .lrst_n           (lrst_n),
    .rrst_n           (rrst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .rate_mode        (rate_mode),
    .core_clk         (core_clk),
    .lane_clk         (lane_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .port_rst_n       (port_rst_n),
    .lane_rst_n       (lane_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_power_rst_n (core_power_rst_n),
    .clock_status     (clock_status)
  );

  // PORT PARTITIONS
  rau_port u_port0 (
    .cclk      (core_clk),
    .lclk      (lane_clk[0]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[0]),
    .ln_data   (fab_data[0]),
    .ln_sb     (fab_sb[0]),
    .ln_valid  (fab_valid[0]),
    .bw_valid  (part_bw_valid[0]),
    .bw_addr   (part_bw_addr[0]),
    .bw_data   (part_bw_data[0]),
    .bw_ready  (bank_bw_ready[0]),
    .bw_urgent (part_bw_urgent[0]),
    .arr_valid (part_arr_valid[0]),
    .arr_ctx   (part_arr_ctx[0]),
    .arr_seq   (part_arr_seq[0]),
    .arr_slot  (part_arr_slot[0]),
    .arr_lost  (part_arr_lost[0]),
    .fr_valid  (fr_valid[0]),
    .fr_slot   (fr_slot[0]),
    .hd_valid  (hd_valid[0]),
    .hd_ctx    (hd_ctx[0]),
    .hd_seq    (hd_seq[0]),
    .ev_valid  (part_ev[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (part_scan_out[0])
  );

  rau_port u_port1 (
    .cclk      (core_clk),
    .lclk      (lane_clk[1]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[1]),
    .ln_data   (fab_data[1]),
    .ln_sb     (fab_sb[1]),
    .ln_valid  (fab_valid[1]),
    .bw_valid  (part_bw_valid[1]),
    .bw_addr   (part_bw_addr[1]),
    .bw_data   (part_bw_data[1]),
    .bw_ready  (bank_bw_ready[1]),
    .bw_urgent (part_bw_urgent[1]),
    .arr_valid (part_arr_valid[1]),
    .arr_ctx   (part_arr_ctx[1]),
    .arr_seq   (part_arr_seq[1]),
    .arr_slot  (part_arr_slot[1]),
    .arr_lost  (part_arr_lost[1]),
    .fr_valid  (fr_valid[1]),
    .fr_slot   (fr_slot[1]),
    .hd_valid  (hd_valid[1]),
    .hd_ctx    (hd_ctx[1]),
    .hd_seq    (hd_seq[1]),
    .ev_valid  (part_ev[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (part_scan_out[1])
  );

  rau_port u_port2 (
    .cclk      (core_clk),
    .lclk      (lane_clk[2]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[2]),
    .ln_data   (fab_data[2]),
    .ln_sb     (fab_sb[2]),
    .ln_valid  (fab_valid[2]),
    .bw_valid  (part_bw_valid[2]),
    .bw_addr   (part_bw_addr[2]),
    .bw_data   (part_bw_data[2]),
    .bw_ready  (bank_bw_ready[2]),
    .bw_urgent (part_bw_urgent[2]),
    .arr_valid (part_arr_valid[2]),
    .arr_ctx   (part_arr_ctx[2]),
    .arr_seq   (part_arr_seq[2]),
    .arr_slot  (part_arr_slot[2]),
    .arr_lost  (part_arr_lost[2]),
    .fr_valid  (fr_valid[2]),
    .fr_slot   (fr_slot[2]),
    .hd_valid  (hd_valid[2]),
    .hd_ctx    (hd_ctx[2]),
    .hd_seq    (hd_seq[2]),
    .ev_valid  (part_ev[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (part_scan_out[2])
  );

  rau_port u_port3 (
    .cclk      (core_clk),
    .lclk      (lane_clk[3]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[3]),
    .ln_data   (fab_data[3]),
    .ln_sb     (fab_sb[3]),
    .ln_valid  (fab_valid[3]),
    .bw_valid  (part_bw_valid[3]),
    .bw_addr   (part_bw_addr[3]),
    .bw_data   (part_bw_data[3]),
    .bw_ready  (bank_bw_ready[3]),
    .bw_urgent (part_bw_urgent[3]),
    .arr_valid (part_arr_valid[3]),
    .arr_ctx   (part_arr_ctx[3]),
    .arr_seq   (part_arr_seq[3]),
    .arr_slot  (part_arr_slot[3]),
    .arr_lost  (part_arr_lost[3]),
    .fr_valid  (fr_valid[3]),
    .fr_slot   (fr_slot[3]),
    .hd_valid  (hd_valid[3]),
    .hd_ctx    (hd_ctx[3]),
    .hd_seq    (hd_seq[3]),
    .ev_valid  (part_ev[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (part_scan_out[3])
  );

  rau_port u_port4 (
    .cclk      (core_clk),
    .lclk      (lane_clk[4]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[4]),
    .ln_data   (fab_data[4]),
    .ln_sb     (fab_sb[4]),
    .ln_valid  (fab_valid[4]),
    .bw_valid  (part_bw_valid[4]),
    .bw_addr   (part_bw_addr[4]),
    .bw_data   (part_bw_data[4]),
    .bw_ready  (bank_bw_ready[4]),
    .bw_urgent (part_bw_urgent[4]),
    .arr_valid (part_arr_valid[4]),
    .arr_ctx   (part_arr_ctx[4]),
    .arr_seq   (part_arr_seq[4]),
    .arr_slot  (part_arr_slot[4]),
    .arr_lost  (part_arr_lost[4]),
    .fr_valid  (fr_valid[4]),
    .fr_slot   (fr_slot[4]),
    .hd_valid  (hd_valid[4]),
    .hd_ctx    (hd_ctx[4]),
    .hd_seq    (hd_seq[4]),
    .ev_valid  (part_ev[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (part_scan_out[4])
  );

  rau_port u_port5 (
    .cclk      (core_clk),
    .lclk      (lane_clk[5]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[5]),
    .ln_data   (fab_data[5]),
    .ln_sb     (fab_sb[5]),
    .ln_valid  (fab_valid[5]),
    .bw_valid  (part_bw_valid[5]),
    .bw_addr   (part_bw_addr[5]),
    .bw_data   (part_bw_data[5]),
    .bw_ready  (bank_bw_ready[5]),
    .bw_urgent (part_bw_urgent[5]),
    .arr_valid (part_arr_valid[5]),
    .arr_ctx   (part_arr_ctx[5]),
    .arr_seq   (part_arr_seq[5]),
    .arr_slot  (part_arr_slot[5]),
    .arr_lost  (part_arr_lost[5]),
    .fr_valid  (fr_valid[5]),
    .fr_slot   (fr_slot[5]),
    .hd_valid  (hd_valid[5]),
    .hd_ctx    (hd_ctx[5]),
    .hd_seq    (hd_seq[5]),
    .ev_valid  (part_ev[5]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (part_scan_out[5])
  );

  rau_port u_port6 (
    .cclk      (core_clk),
    .lclk      (lane_clk[6]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[6]),
    .ln_data   (fab_data[6]),
    .ln_sb     (fab_sb[6]),
    .ln_valid  (fab_valid[6]),
    .bw_valid  (part_bw_valid[6]),
    .bw_addr   (part_bw_addr[6]),
    .bw_data   (part_bw_data[6]),
    .bw_ready  (bank_bw_ready[6]),
    .bw_urgent (part_bw_urgent[6]),
    .arr_valid (part_arr_valid[6]),
    .arr_ctx   (part_arr_ctx[6]),
    .arr_seq   (part_arr_seq[6]),
    .arr_slot  (part_arr_slot[6]),
    .arr_lost  (part_arr_lost[6]),
    .fr_valid  (fr_valid[6]),
    .fr_slot   (fr_slot[6]),
    .hd_valid  (hd_valid[6]),
    .hd_ctx    (hd_ctx[6]),
    .hd_seq    (hd_seq[6]),
    .ev_valid  (part_ev[6]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (part_scan_out[6])
  );

  rau_port u_port7 (
    .cclk      (core_clk),
    .lclk      (lane_clk[7]),
    .crst_n    (core_rst_n),
    .lrst_n    (lane_rst_n[7]),
    .ln_data   (fab_data[7]),
    .ln_sb     (fab_sb[7]),
    .ln_valid  (fab_valid[7]),
    .bw_valid  (part_bw_valid[7]),
    .bw_addr   (part_bw_addr[7]),
    .bw_data   (part_bw_data[7]),
    .bw_ready  (bank_bw_ready[7]),
    .bw_urgent (part_bw_urgent[7]),
    .arr_valid (part_arr_valid[7]),
    .arr_ctx   (part_arr_ctx[7]),
    .arr_seq   (part_arr_seq[7]),
    .arr_slot  (part_arr_slot[7]),
    .arr_lost  (part_arr_lost[7]),
    .fr_valid  (fr_valid[7]),
    .fr_slot   (fr_slot[7]),
    .hd_valid  (hd_valid[7]),
    .hd_ctx    (hd_ctx[7]),
    .hd_seq    (hd_seq[7]),
    .ev_valid  (part_ev[7]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (part_scan_out[7])
  );

  // BANK INPUTS
  // Port bank p takes the rows and descriptors of partition p, and banks 8
  // and 9 those of the hairpin writer.
  for (genvar p = 0; p < N_PORT; p++) begin : g_port_bank
    assign bank_bw_valid[p]     = part_bw_valid[p];
    assign bank_bw_addr[p]      = part_bw_addr[p];
    assign bank_bw_data[p]      = part_bw_data[p];
    assign bank_arr_in_valid[p] = part_arr_valid[p];
    assign bank_arr_in_desc[p]  = {part_arr_lost[p], part_arr_slot[p], part_arr_seq[p], part_arr_ctx[p]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_hairpin_bank
    assign bank_bw_valid[N_PORT+h]     = hp_bw_valid[h];
    assign bank_bw_addr[N_PORT+h]      = hp_bw_addr;
    assign bank_bw_data[N_PORT+h]      = hp_bw_data;
    assign bank_arr_in_valid[N_PORT+h] = hp_arr_valid[h];
    assign hp_arr_desc[h]              = {hp_arr_slot, hp_arr_seq, hp_arr_ctx};
  end

  // BANKS
  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[0]),
    .bw_addr       (bank_bw_addr[0]),
    .bw_data       (bank_bw_data[0]),
    .bw_ready      (bank_bw_ready[0]),
    .arr_in_valid  (bank_arr_in_valid[0]),
    .arr_in_desc   (bank_arr_in_desc[0]),
    .arr_out_valid (bank_arr_out_valid[0]),
    .arr_out_desc  (bank_arr_out_desc[0]),
    .rd_ahead      (bank_rd_ahead[0]),
    .rd_en         (bank_rd_en[0]),
    .rd_addr       (bank_rd_addr[0]),
    .rd_data       (bank_rd_data[0])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[1]),
    .bw_addr       (bank_bw_addr[1]),
    .bw_data       (bank_bw_data[1]),
    .bw_ready      (bank_bw_ready[1]),
    .arr_in_valid  (bank_arr_in_valid[1]),
    .arr_in_desc   (bank_arr_in_desc[1]),
    .arr_out_valid (bank_arr_out_valid[1]),
    .arr_out_desc  (bank_arr_out_desc[1]),
    .rd_ahead      (bank_rd_ahead[1]),
    .rd_en         (bank_rd_en[1]),
    .rd_addr       (bank_rd_addr[1]),
    .rd_data       (bank_rd_data[1])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[2]),
    .bw_addr       (bank_bw_addr[2]),
    .bw_data       (bank_bw_data[2]),
    .bw_ready      (bank_bw_ready[2]),
    .arr_in_valid  (bank_arr_in_valid[2]),
    .arr_in_desc   (bank_arr_in_desc[2]),
    .arr_out_valid (bank_arr_out_valid[2]),
    .arr_out_desc  (bank_arr_out_desc[2]),
    .rd_ahead      (bank_rd_ahead[2]),
    .rd_en         (bank_rd_en[2]),
    .rd_addr       (bank_rd_addr[2]),
    .rd_data       (bank_rd_data[2])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[3]),
    .bw_addr       (bank_bw_addr[3]),
    .bw_data       (bank_bw_data[3]),
    .bw_ready      (bank_bw_ready[3]),
    .arr_in_valid  (bank_arr_in_valid[3]),
    .arr_in_desc   (bank_arr_in_desc[3]),
    .arr_out_valid (bank_arr_out_valid[3]),
    .arr_out_desc  (bank_arr_out_desc[3]),
    .rd_ahead      (bank_rd_ahead[3]),
    .rd_en         (bank_rd_en[3]),
    .rd_addr       (bank_rd_addr[3]),
    .rd_data       (bank_rd_data[3])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank4 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[4]),
    .bw_addr       (bank_bw_addr[4]),
    .bw_data       (bank_bw_data[4]),
    .bw_ready      (bank_bw_ready[4]),
    .arr_in_valid  (bank_arr_in_valid[4]),
    .arr_in_desc   (bank_arr_in_desc[4]),
    .arr_out_valid (bank_arr_out_valid[4]),
    .arr_out_desc  (bank_arr_out_desc[4]),
    .rd_ahead      (bank_rd_ahead[4]),
    .rd_en         (bank_rd_en[4]),
    .rd_addr       (bank_rd_addr[4]),
    .rd_data       (bank_rd_data[4])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank5 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[5]),
    .bw_addr       (bank_bw_addr[5]),
    .bw_data       (bank_bw_data[5]),
    .bw_ready      (bank_bw_ready[5]),
    .arr_in_valid  (bank_arr_in_valid[5]),
    .arr_in_desc   (bank_arr_in_desc[5]),
    .arr_out_valid (bank_arr_out_valid[5]),
    .arr_out_desc  (bank_arr_out_desc[5]),
    .rd_ahead      (bank_rd_ahead[5]),
    .rd_en         (bank_rd_en[5]),
    .rd_addr       (bank_rd_addr[5]),
    .rd_data       (bank_rd_data[5])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank6 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[6]),
    .bw_addr       (bank_bw_addr[6]),
    .bw_data       (bank_bw_data[6]),
    .bw_ready      (bank_bw_ready[6]),
    .arr_in_valid  (bank_arr_in_valid[6]),
    .arr_in_desc   (bank_arr_in_desc[6]),
    .arr_out_valid (bank_arr_out_valid[6]),
    .arr_out_desc  (bank_arr_out_desc[6]),
    .rd_ahead      (bank_rd_ahead[6]),
    .rd_en         (bank_rd_en[6]),
    .rd_addr       (bank_rd_addr[6]),
    .rd_data       (bank_rd_data[6])
  );

  rau_bank #(
    .DESC_W (DESC_W)
  ) u_bank7 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[7]),
    .bw_addr       (bank_bw_addr[7]),
    .bw_data       (bank_bw_data[7]),
    .bw_ready      (bank_bw_ready[7]),
    .arr_in_valid  (bank_arr_in_valid[7]),
    .arr_in_desc   (bank_arr_in_desc[7]),
    .arr_out_valid (bank_arr_out_valid[7]),
    .arr_out_desc  (bank_arr_out_desc[7]),
    .rd_ahead      (bank_rd_ahead[7]),
    .rd_en         (bank_rd_en[7]),
    .rd_addr       (bank_rd_addr[7]),
    .rd_data       (bank_rd_data[7])
  );

  rau_bank #(
    .DESC_W (HP_DESC_W)
  ) u_bank8 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[8]),
    .bw_addr       (bank_bw_addr[8]),
    .bw_data       (bank_bw_data[8]),
    .bw_ready      (bank_bw_ready[8]),
    .arr_in_valid  (bank_arr_in_valid[8]),
    .arr_in_desc   (hp_arr_desc[0]),
    .arr_out_valid (bank_arr_out_valid[8]),
    .arr_out_desc  (hp_hold_desc[0]),
    .rd_ahead      (bank_rd_ahead[8]),
    .rd_en         (bank_rd_en[8]),
    .rd_addr       (bank_rd_addr[8]),
    .rd_data       (bank_rd_data[8])
  );

  rau_bank #(
    .DESC_W (HP_DESC_W)
  ) u_bank9 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bw_valid      (bank_bw_valid[9]),
    .bw_addr       (bank_bw_addr[9]),
    .bw_data       (bank_bw_data[9]),
    .bw_ready      (bank_bw_ready[9]),
    .arr_in_valid  (bank_arr_in_valid[9]),
    .arr_in_desc   (hp_arr_desc[1]),
    .arr_out_valid (bank_arr_out_valid[9]),
    .arr_out_desc  (hp_hold_desc[1]),
    .rd_ahead      (bank_rd_ahead[9]),
    .rd_en         (bank_rd_en[9]),
    .rd_addr       (bank_rd_addr[9]),
    .rd_data       (bank_rd_data[9])
  );

  // STRIP REPEATERS
  // Each partition's descriptors, frees, head copy and events cross up to
  // half the strip, so each gets one flop on the way.
  for (genvar p = 0; p < N_PORT; p++) begin : g_repeat
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        fa_valid[p]  <= 1'b0;
        fr_valid[p]  <= 1'b0;
        hd_valid[p]  <= 1'b0;
        part_ev_q[p] <= '0;
      end else begin
        fa_valid[p]  <= bank_arr_out_valid[p];
        fr_valid[p]  <= rel_fr_valid[p];
        hd_valid[p]  <= rel_hd_valid;
        part_ev_q[p] <= part_ev[p];
      end
    end

    always_ff @(posedge core_clk) begin
      {fa_lost[p], fa_slot[p], fa_seq[p], fa_ctx[p]} <= bank_arr_out_desc[p];
      fr_slot[p] <= rel_fr_slot[p];
      hd_ctx[p]  <= rel_hd_ctx;
      hd_seq[p]  <= rel_hd_seq;
    end
  end

  // The register file sits at the west end and the release engine at the
  // centre, so the priority classes and timeout are registered once between.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prio         <= '0;
      hole_timeout <= '0;
    end else begin
      prio         <= reg_prio;
      hole_timeout <= reg_hole_timeout;
    end
  end

  // HAIRPIN
  for (genvar h = 0; h < 2; h++) begin : g_hairpin_hold
    assign {hp_hold_slot[h], hp_hold_seq[h], hp_hold_ctx[h]} = hp_hold_desc[h];
  end

  rau_hairpin u_hairpin (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .hp_data    (hp_data),
    .hp_sop     (hp_sop),
    .hp_valid   (hp_valid),
    .hp_ready   (hp_ready),
    .bw_valid   (hp_bw_valid),
    .bw_addr    (hp_bw_addr),
    .bw_data    (hp_bw_data),
    .bw_ready   (bank_bw_ready[N_BANK-1:N_PORT]),
    .rd_busy    (bank_busy[N_BANK-1:N_PORT]),
    .arr_valid  (hp_arr_valid),
    .arr_ctx    (hp_arr_ctx),
    .arr_seq    (hp_arr_seq),
    .arr_slot   (hp_arr_slot),
    .hold_valid (bank_arr_out_valid[N_BANK-1:N_PORT]),
    .hold_ctx   (hp_hold_ctx),
    .hold_seq   (hp_hold_seq),
    .hold_slot  (hp_hold_slot),
    .ha_valid   (ha_valid),
    .ha_ctx     (ha_ctx),
    .ha_seq     (ha_seq),
    .ha_bank    (ha_bank),
    .ha_slot    (ha_slot),
    .hf_valid   (hf_valid),
    .hf_bank    (hf_bank),
    .hf_slot    (hf_slot),
    .hd_valid   (rel_hd_valid),
    .hd_ctx     (rel_hd_ctx),
    .hd_seq     (rel_hd_seq),
    .ev_hp      (ev_hp),
    .ev_cut     (ev_cut)
  );

  // SEQUENCE STATE AND RELEASE
  rau_seq u_seq (
    .clk       (core_clk),
    .win_ren   (win_ren),
    .win_raddr (win_raddr),
    .win_rdata (win_rdata),
    .win_wen   (win_wen),
    .win_waddr (win_waddr),
    .win_wdata (win_wdata),
    .win_wmask (win_wmask),
    .sl_ce     (sl_ce),
    .sl_we     (sl_we),
    .sl_addr   (sl_addr),
    .sl_wd     (sl_wd),
    .sl_rd     (sl_rd)
  );

  rau_release u_release (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .fa_valid      (fa_valid),
    .fa_ctx        (fa_ctx),
    .fa_seq        (fa_seq),
    .fa_slot       (fa_slot),
    .fa_lost       (fa_lost),
    .ha_valid      (ha_valid),
    .ha_ctx        (ha_ctx),
    .ha_seq        (ha_seq),
    .ha_bank       (ha_bank),
    .ha_slot       (ha_slot),
    .fr_valid      (rel_fr_valid),
    .fr_slot       (rel_fr_slot),
    .hf_valid      (hf_valid),
    .hf_bank       (hf_bank),
    .hf_slot       (hf_slot),
    .hd_valid      (rel_hd_valid),
    .hd_ctx        (rel_hd_ctx),
    .hd_seq        (rel_hd_seq),
    .bw_urgent     (part_bw_urgent),
    .prio          (prio),
    .hole_timeout  (hole_timeout),
    .rel_ev_stale  (rel_ev_stale),
    .rel_ev_dup    (rel_ev_dup),
    .rel_ev_beyond (rel_ev_beyond),
    .rel_skip      (rel_skip),
    .gr_valid      (gr_valid),
    .gr_lane       (gr_lane),
    .gr_bank       (gr_bank),
    .gr_slot       (gr_slot),
    .lane_free     (lane_free),
    .bank_busy     (bank_busy),
    .done_valid    (done_valid),
    .done_bank     (done_bank),
    .done_slot     (done_slot),
    .win_ren       (win_ren),
    .win_raddr     (win_raddr),
    .win_rdata     (win_rdata),
    .win_wen       (win_wen),
    .win_waddr     (win_waddr),
    .win_wdata     (win_wdata),
    .win_wmask     (win_wmask),
    .sl_ce         (sl_ce),
    .sl_we         (sl_we),
    .sl_addr       (sl_addr),
    .sl_wd         (sl_wd),
    .sl_rd         (sl_rd)
  );

  // READ PATH AND EGRESS
  rau_readmux u_readmux (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_bank     (rq_bank),
    .rq_addr     (rq_addr),
    .bk_rd_ahead (bank_rd_ahead),
    .bk_rd_en    (bank_rd_en),
    .bk_rd_addr  (bank_rd_addr),
    .bk_rd_data  (bank_rd_data),
    .rt_valid    (rt_valid),
    .rt_data     (rt_data)
  );

  // The port copy of the synchronized core reset is asserted without a
  // clock, so it gates eg_valid at once.
  rau_egress u_egress (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .rst_async_n (port_rst_n),
    .scan_en     (scan_en),
    .gr_valid    (gr_valid),
    .gr_lane     (gr_lane),
    .gr_bank     (gr_bank),
    .gr_slot     (gr_slot),
    .lane_free   (lane_free),
    .bank_busy   (bank_busy),
    .done_valid  (done_valid),
    .done_bank   (done_bank),
    .done_slot   (done_slot),
    .rq_valid    (rq_valid),
    .rq_bank     (rq_bank),
    .rq_addr     (rq_addr),
    .rt_valid    (rt_valid),
    .rt_data     (rt_data),
    .eg_data     (eg_data),
    .eg_sop      (eg_sop),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready)
  );

  // REGISTERS
  // Source 8 is the hairpin. A cell cut short on the hairpin can meet a
  // header error of the next cell in one cycle, so it takes the counter's
  // second increment.
  always_comb begin
    ev_top = '0;
    for (int s = 0; s <= N_PORT; s++) begin
      ev_top[s][EV_STALE]     = rel_ev_stale[s];
      ev_top[s][EV_DUPLICATE] = rel_ev_dup[s];
      ev_top[s][EV_BEYOND]    = rel_ev_beyond[s];
    end
    ev_top[N_PORT][EV_HDR_BAD] = ev_cut;
  end

  assign ev_part = {ev_hp, part_ev_q};

  rau_regs u_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .power_rst_n  (core_power_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .ev_part      (ev_part),
    .ev_top       (ev_top),
    .rel_skip     (rel_skip),
    .clock_status (clock_status),
    .rate_mode    (rate_mode),
    .prio         (reg_prio),
    .hole_timeout (reg_hole_timeout)
  );

endmodule

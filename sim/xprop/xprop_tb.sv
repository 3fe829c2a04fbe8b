`timescale 1ns/1ps
module xprop_tb;

  localparam int IDLE_NS = 3000;

  logic         cclk_a = 1'b0;
  logic         cclk_b = 1'b0;
  logic [7:0]   lclk = '0;
  logic         rclk = 1'b0;
  logic         tclk = 1'b0;
  logic         crst_n = 1'b0;
  logic [7:0]   lrst_n = '0;
  logic         rrst_n = 1'b0;

  // IDLE INPUTS
  // Data that no valid or request qualifies is left unknown, so that it
  // reaches no control flop unnoticed.
  logic [127:0] fab_data = 'x;
  logic [9:0]   fab_sb = 'x;
  logic [7:0]   fab_valid = '0;
  logic [255:0] hp_data = 'x;
  logic         hp_sop = 1'b0;
  logic         hp_valid = 1'b0;
  logic         eg_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [9:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [19:0]  scan_in = 'x;

  wire          hp_ready;
  wire [511:0]  eg_data;
  wire          eg_sop;
  wire          eg_valid;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [19:0]   scan_out;

  always #0.47059 cclk_a = ~cclk_a;
  always #0.66667 cclk_b = ~cclk_b;
  always #5.0 rclk = ~rclk;
  for (genvar p = 0; p < 8; p++) begin : g_lane_clock
    initial #(0.07 * p) forever #0.60241 lclk[p] = ~lclk[p];
  end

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
    .fab0_data  (fab_data),
    .fab1_data  (fab_data),
    .fab2_data  (fab_data),
    .fab3_data  (fab_data),
    .fab4_data  (fab_data),
    .fab5_data  (fab_data),
    .fab6_data  (fab_data),
    .fab7_data  (fab_data),
    .fab0_sb    (fab_sb),
    .fab1_sb    (fab_sb),
    .fab2_sb    (fab_sb),
    .fab3_sb    (fab_sb),
    .fab4_sb    (fab_sb),
    .fab5_sb    (fab_sb),
    .fab6_sb    (fab_sb),
    .fab7_sb    (fab_sb),
    .fab0_valid (fab_valid[0]),
    .fab1_valid (fab_valid[1]),
    .fab2_valid (fab_valid[2]),
    .fab3_valid (fab_valid[3]),
    .fab4_valid (fab_valid[4]),
    .fab5_valid (fab_valid[5]),
    .fab6_valid (fab_valid[6]),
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKED SIGNALS
  // The netlist keeps the partitions' ports and the memories' instance
  // names, so the partition boundary and every memory enable are checked
  // besides the top's own control outputs.
`define PARTITIONS(pin) {dut.u_port0.pin, dut.u_port1.pin, dut.u_port2.pin, dut.u_port3.pin, \
                         dut.u_port4.pin, dut.u_port5.pin, dut.u_port6.pin, dut.u_port7.pin}

  // Each group goes through a wire first. Icarus 13 reports a concatenation
  // of hierarchical port references as unknown inside $isunknown even when
  // every bit is known.
  wire [7:0]  part_bw_valid  = `PARTITIONS(bw_valid);
  wire [7:0]  part_bw_urgent = `PARTITIONS(bw_urgent);
  wire [15:0] part_arrival   = {`PARTITIONS(arr_valid), `PARTITIONS(arr_lost)};
  wire [63:0] part_events    = `PARTITIONS(ev_valid);
  wire [15:0] part_scan_out  = `PARTITIONS(scan_out);
  wire [7:0]  part_fr_valid  = `PARTITIONS(fr_valid);
  wire [7:0]  part_hd_valid  = `PARTITIONS(hd_valid);
  wire [7:0]  part_bw_ready  = `PARTITIONS(bw_ready);

  wire [79:0] bank_enables = {
    dut.\u_bank0.u_ram_lo.u_mem .ce_in, dut.\u_bank0.u_ram_lo.u_mem .we_in,
    dut.\u_bank0.u_ram_hi.u_mem .ce_in, dut.\u_bank0.u_ram_hi.u_mem .we_in,
    dut.\u_bank1.u_ram_lo.u_mem .ce_in, dut.\u_bank1.u_ram_lo.u_mem .we_in,
    dut.\u_bank1.u_ram_hi.u_mem .ce_in, dut.\u_bank1.u_ram_hi.u_mem .we_in,
    dut.\u_bank2.u_ram_lo.u_mem .ce_in, dut.\u_bank2.u_ram_lo.u_mem .we_in,
    dut.\u_bank2.u_ram_hi.u_mem .ce_in, dut.\u_bank2.u_ram_hi.u_mem .we_in,
    dut.\u_bank3.u_ram_lo.u_mem .ce_in, dut.\u_bank3.u_ram_lo.u_mem .we_in,
    dut.\u_bank3.u_ram_hi.u_mem .ce_in, dut.\u_bank3.u_ram_hi.u_mem .we_in,
    dut.\u_bank4.u_ram_lo.u_mem .ce_in, dut.\u_bank4.u_ram_lo.u_mem .we_in,
    dut.\u_bank4.u_ram_hi.u_mem .ce_in, dut.\u_bank4.u_ram_hi.u_mem .we_in,
    dut.\u_bank5.u_ram_lo.u_mem .ce_in, dut.\u_bank5.u_ram_lo.u_mem .we_in,
    dut.\u_bank5.u_ram_hi.u_mem .ce_in, dut.\u_bank5.u_ram_hi.u_mem .we_in,
    dut.\u_bank6.u_ram_lo.u_mem .ce_in, dut.\u_bank6.u_ram_lo.u_mem .we_in,
    dut.\u_bank6.u_ram_hi.u_mem .ce_in, dut.\u_bank6.u_ram_hi.u_mem .we_in,
    dut.\u_bank7.u_ram_lo.u_mem .ce_in, dut.\u_bank7.u_ram_lo.u_mem .we_in,
    dut.\u_bank7.u_ram_hi.u_mem .ce_in, dut.\u_bank7.u_ram_hi.u_mem .we_in,
    dut.\u_bank8.u_ram_lo.u_mem .ce_in, dut.\u_bank8.u_ram_lo.u_mem .we_in,
    dut.\u_bank8.u_ram_hi.u_mem .ce_in, dut.\u_bank8.u_ram_hi.u_mem .we_in,
    dut.\u_bank9.u_ram_lo.u_mem .ce_in, dut.\u_bank9.u_ram_lo.u_mem .we_in,
    dut.\u_bank9.u_ram_hi.u_mem .ce_in, dut.\u_bank9.u_ram_hi.u_mem .we_in
  };

  wire [11:0] sequence_enables = {
    dut.\u_seq.u_slot0_0.u_mem .ce_in, dut.\u_seq.u_slot0_0.u_mem .we_in,
    dut.\u_seq.u_slot0_1.u_mem .ce_in, dut.\u_seq.u_slot0_1.u_mem .we_in,
    dut.\u_seq.u_slot1_0.u_mem .ce_in, dut.\u_seq.u_slot1_0.u_mem .we_in,
    dut.\u_seq.u_slot1_1.u_mem .ce_in, dut.\u_seq.u_slot1_1.u_mem .we_in,
    dut.\u_seq.u_win0.u_mem .ren_in, dut.\u_seq.u_win0.u_mem .wen_in,
    dut.\u_seq.u_win1.u_mem .ren_in, dut.\u_seq.u_win1.u_mem .wen_in
  };

  wire [47:0] fifo_enables = {
    dut.u_port0.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port0.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port0.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port0.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port0.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port0.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port1.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port1.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port1.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port1.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port1.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port1.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port2.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port2.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port2.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port2.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port2.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port2.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port3.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port3.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port3.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port3.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port3.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port3.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port4.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port4.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port4.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port4.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port4.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port4.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port5.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port5.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port5.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port5.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port5.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port5.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port6.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port6.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port6.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port6.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port6.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port6.\u_fifo.u_mem_2.u_mem .wen_in,
    dut.u_port7.\u_fifo.u_mem_0.u_mem .ren_in, dut.u_port7.\u_fifo.u_mem_0.u_mem .wen_in,
    dut.u_port7.\u_fifo.u_mem_1.u_mem .ren_in, dut.u_port7.\u_fifo.u_mem_1.u_mem .wen_in,
    dut.u_port7.\u_fifo.u_mem_2.u_mem .ren_in, dut.u_port7.\u_fifo.u_mem_2.u_mem .wen_in
  };

  localparam int SIGNALS = 19;
  string name [SIGNALS];
  int    unknown [SIGNALS];
  int    first_unknown [SIGNALS];
  int    samples [SIGNALS];
  bit    judged [SIGNALS];
  bit    checking = 1'b0;
  bit    watching = 1'b0;

  initial begin
    name[0]  = "hp_ready";
    name[1]  = "eg_valid";
    name[2]  = "eg_sop";
    name[3]  = "reg_ack";
    name[4]  = "scan_out[19:0]";
    name[5]  = "partition bw_valid";
    name[6]  = "partition bw_urgent";
    name[7]  = "partition arr_valid, arr_lost";
    name[8]  = "partition ev_valid[7:0]";
    name[9]  = "partition scan_out[1:0]";
    name[10] = "partition fr_valid";
    name[11] = "partition hd_valid";
    name[12] = "partition bw_ready";
    name[13] = "bank memory ce_in, we_in";
    name[14] = "slot and window memory enables";
    name[15] = "lane FIFO memory ren_in, wen_in";
    name[16] = "hp_ready low while crst_n is asserted";
    name[17] = "eg_valid low while crst_n is asserted";
    name[18] = "reg_ack low while rrst_n is asserted";
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
      first_unknown[index] = -1;
      judged[index] = 1'b1;
    end

    // A scan output carries the last flop of its chain, a data flop without
    // reset, so in functional mode it is test data rather than control. It
    // is sampled and printed but not judged.
    judged[4] = 1'b0;
    judged[9] = 1'b0;
  end

  task automatic sample(int index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = int'($realtime);
      unknown[index]++;
    end
  endtask

  // Core signals are sampled mid-cycle of cclk_a, which the glitch-free mux
  // selects after power-up, and the register port mid-cycle of rclk.
  always @(negedge cclk_a) begin
    if (watching && !crst_n) begin
      sample(16, hp_ready !== 1'b0);
      sample(17, eg_valid !== 1'b0);
    end
    if (checking) begin
      sample(0, $isunknown(hp_ready));
      sample(1, $isunknown(eg_valid));
      sample(2, $isunknown(eg_sop));
      sample(4, $isunknown(scan_out));
      sample(5, $isunknown(part_bw_valid));
      sample(6, $isunknown(part_bw_urgent));
      sample(7, $isunknown(part_arrival));
      sample(8, $isunknown(part_events));
      sample(9, $isunknown(part_scan_out));
      sample(10, $isunknown(part_fr_valid));
      sample(11, $isunknown(part_hd_valid));
      sample(12, $isunknown(part_bw_ready));
      sample(13, $isunknown(bank_enables));
      sample(14, $isunknown(sequence_enables));
      sample(15, $isunknown(fifo_enables));
    end
  end

  always @(negedge rclk) begin
    if (watching && !rrst_n)
      sample(18, reg_ack !== 1'b0);
    if (checking)
      sample(3, $isunknown(reg_ack));
  end

  // RESETS
  // Every reset together from power-up, then each domain's reset alone at
  // its minimum length, with the checks running throughout.
  initial begin
    #2;
    watching = 1'b1;
    #198;
    crst_n = 1'b1;
    lrst_n = '1;
    rrst_n = 1'b1;
    checking = 1'b1;
    #(IDLE_NS);

    crst_n = 1'b0;
    #64;
    crst_n = 1'b1;
    #500;

    lrst_n = '0;
    #64;
    lrst_n = '1;
    #500;

    rrst_n = 1'b0;
    #100;
    rrst_n = 1'b1;
    #500;

    checking = 1'b0;
    watching = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    $display("%-52s %8s %8s  %s", "signal", "samples", "unknown", "first unknown (ns)");
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%-52s %8d %8d  %0d%s", name[index], samples[index], unknown[index], first_unknown[index],
               judged[index] ? "" : "  (test data, not judged)");
      if (judged[index] && (unknown[index] != 0 || samples[index] == 0))
        failed++;
    end
    $display("scan_out at the end %b, partition scan_out %b", scan_out, part_scan_out);
    if (failed == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d signals", failed);
  endtask

endmodule

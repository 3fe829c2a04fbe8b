// Dual-clock lane FIFO of 32 words of 138 bits with Gray pointers.
module port_fifo (
  input  logic         lclk,
  input  logic         lane_rst_n,
  output logic         wr_rst_n,       // lane side runs
  output logic         wr_clear_n,     // core reset seen on the lane side
  input  logic         wr_en,
  input  logic [137:0] wr_word,
  output logic         wr_full,
  input  logic         cclk,
  input  logic         core_rst_n,
  output logic         rd_rst_n,       // core side runs, one cycle late
  input  logic         rd_en,
  output logic         rd_empty,
  output logic [137:0] rd_word,
  output logic         rd_urgent
);

  function automatic logic [5:0] to_gray(logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // RESET CROSSING
  // A core reset clears both pointers. A lane reset alone stops the writer
  // and keeps its pointer, and the reader drains up to it, so that no
  // pointer ever steps back while the other side is reading it.
  logic core_rst_lane_n;
  logic lane_run;
  logic lane_run_core;

  rau_sync2 u_sync_core_rst (.clk(lclk), .rst_n(1'b1), .d(core_rst_n), .q(core_rst_lane_n));
  rau_sync2 u_sync_lane_run (.clk(cclk), .rst_n(1'b1), .d(lane_run), .q(lane_run_core));

  assign wr_clear_n = core_rst_lane_n;
  assign wr_rst_n   = lane_rst_n & core_rst_lane_n;

  // The reader's run flag is a flop, so that the core reset's fanout tree
  // is not followed by logic on its way into the gearbox and allocator.
  always_ff @(posedge cclk) begin
    rd_rst_n <= core_rst_n & lane_run_core;
  end

  // The writer's first pointer step after a reset comes four lane cycles
  // after this flop rises, so the reader stops draining before it can see
  // the new pointer.
  always_ff @(posedge lclk) begin
    lane_run <= wr_rst_n;
  end

  // WRITE POINTER
  logic       write;
  logic [5:0] wr_bin;
  logic [5:0] wr_bin_next;
  logic [5:0] wr_gray;
  logic [5:0] rd_gray_lane;

  assign write       = wr_en & wr_rst_n;
  assign wr_bin_next = wr_bin + {5'd0, write};
  assign wr_full     = wr_gray == {~rd_gray_lane[5:4], rd_gray_lane[3:0]};

  always_ff @(posedge lclk) begin
    if (!wr_clear_n) begin
      wr_bin  <= 6'd0;
      wr_gray <= 6'd0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // READ POINTER TO LANE CLOCK
  logic [5:0] rd_gray;

  rau_sync2 u_sync_rptr_0 (.clk(lclk), .rst_n(1'b1), .d(rd_gray[0]), .q(rd_gray_lane[0]));
  rau_sync2 u_sync_rptr_1 (.clk(lclk), .rst_n(1'b1), .d(rd_gray[1]), .q(rd_gray_lane[1]));
  rau_sync2 u_sync_rptr_2 (.clk(lclk), .rst_n(1'b1), .d(rd_gray[2]), .q(rd_gray_lane[2]));
  rau_sync2 u_sync_rptr_3 (.clk(lclk), .rst_n(1'b1), .d(rd_gray[3]), .q(rd_gray_lane[3]));
  rau_sync2 u_sync_rptr_4 (.clk(lclk), .rst_n(1'b1), .d(rd_gray[4]), .q(rd_gray_lane[4]));
  rau_sync2 u_sync_rptr_5 (.clk(lclk), .rst_n(1'b1), .d(rd_gray[5]), .q(rd_gray_lane[5]));

  // WRITE POINTER TO CORE CLOCK
  logic [5:0] wr_gray_core;
  logic [5:0] wr_bin_core;

  rau_sync2 u_sync_wptr_0 (.clk(cclk), .rst_n(1'b1), .d(wr_gray[0]), .q(wr_gray_core[0]));
  rau_sync2 u_sync_wptr_1 (.clk(cclk), .rst_n(1'b1), .d(wr_gray[1]), .q(wr_gray_core[1]));
  rau_sync2 u_sync_wptr_2 (.clk(cclk), .rst_n(1'b1), .d(wr_gray[2]), .q(wr_gray_core[2]));
  rau_sync2 u_sync_wptr_3 (.clk(cclk), .rst_n(1'b1), .d(wr_gray[3]), .q(wr_gray_core[3]));
  rau_sync2 u_sync_wptr_4 (.clk(cclk), .rst_n(1'b1), .d(wr_gray[4]), .q(wr_gray_core[4]));
  rau_sync2 u_sync_wptr_5 (.clk(cclk), .rst_n(1'b1), .d(wr_gray[5]), .q(wr_gray_core[5]));

  assign wr_bin_core = from_gray(wr_gray_core);

  // READ POINTER
  logic       read;
  logic [5:0] rd_bin;
  logic [5:0] rd_bin_next;
  logic [5:0] level;

  assign rd_empty = rd_gray == wr_gray_core;
  assign read     = rd_en & rd_rst_n & !rd_empty;
  assign level    = wr_bin_core - rd_bin;

  always_comb begin
    if (!lane_run_core) begin
      rd_bin_next = wr_bin_core;
    end else begin
      rd_bin_next = rd_bin + {5'd0, read};
    end
  end

  always_ff @(posedge cclk) begin
    if (!core_rst_n) begin
      rd_bin    <= 6'd0;
      rd_gray   <= 6'd0;
      rd_urgent <= 1'b0;
    end else begin
      rd_bin    <= rd_bin_next;
      rd_gray   <= to_gray(rd_bin_next);
      rd_urgent <= lane_run_core && level >= 6'd16;
    end
  end

  // MEMORIES
  rau_mem_fifo u_mem_0 (
    .wclk  (lclk),
    .wen   (write),
    .waddr (wr_bin[4:0]),
    .wdata (wr_word[45:0]),
    .rclk  (cclk),
    .ren   (read),
    .raddr (rd_bin[4:0]),
    .rdata (rd_word[45:0])
  );

  rau_mem_fifo u_mem_1 (
    .wclk  (lclk),
    .wen   (write),
    .waddr (wr_bin[4:0]),
    .wdata (wr_word[91:46]),
    .rclk  (cclk),
    .ren   (read),
    .raddr (rd_bin[4:0]),
    .rdata (rd_word[91:46])
  );

  rau_mem_fifo u_mem_2 (
    .wclk  (lclk),
    .wen   (write),
    .waddr (wr_bin[4:0]),
    .wdata (wr_word[137:92]),
    .rclk  (cclk),
    .ren   (read),
    .raddr (rd_bin[4:0]),
    .rdata (rd_word[137:92])
  );

endmodule

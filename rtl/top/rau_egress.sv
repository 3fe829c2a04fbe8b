// Egress: two read lanes, cells in grant order, and the 512-bit output port.
module rau_egress
  import rau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_async_n,   // asynchronously asserted core reset, gates eg_valid only
  input  logic                     scan_en,

  // Grants
  input  logic                     gr_valid,
  input  logic                     gr_lane,
  input  logic [BANK_W-1:0]        gr_bank,
  input  logic [SLOT_W-1:0]        gr_slot,
  output logic [1:0]               lane_free,
  output logic [N_BANK-1:0]        bank_busy,

  // Cells fully issued
  output logic [1:0]               done_valid,
  output logic [1:0][BANK_W-1:0]   done_bank,
  output logic [1:0][SLOT_W-1:0]   done_slot,

  // Read mux
  output logic [1:0]               rq_valid,
  output logic [1:0][BANK_W-1:0]   rq_bank,
  output logic [1:0][7:0]          rq_addr,
  input  logic [1:0]               rt_valid,
  input  logic [1:0][255:0]        rt_data,

  // Egress port
  output logic [511:0]             eg_data,
  output logic                     eg_sop,
  output logic                     eg_valid,
  input  logic                     eg_ready
);

  localparam int ORDER_DEPTH = 16;

  // PENDING GRANTS
  // gr_lane names one of two held entries, not a read lane. The oldest entry starts on the
  // first lane to go idle, so cells start in grant order. A younger cell that started first
  // would wait behind the older one at the egress and starve its lane of credits.
  logic [1:0]              held_valid;
  logic [1:0]              held_valid_next;
  logic [1:0][BANK_W-1:0]  held_bank;
  logic [1:0][SLOT_W-1:0]  held_slot;
  logic                    held_older;     // entry granted first while both are held
  logic                    oldest;
  logic                    store;
  logic [1:0]              idle;
  logic                    start;
  logic                    start_lane;
  logic [BANK_W-1:0]       start_bank;
  logic [SLOT_W-1:0]       start_slot;
  logic                    start_held;

  // One start a cycle keeps the order queue to one write a cycle.
  always_comb begin
    oldest     = (&held_valid) ? held_older : held_valid[1];
    start_held = |held_valid;
    start      = (|idle) && (start_held || gr_valid);
    start_lane = !idle[0];
    start_bank = start_held ? held_bank[oldest] : gr_bank;
    start_slot = start_held ? held_slot[oldest] : gr_slot;
    store      = gr_valid && !(start && !start_held);
    held_valid_next = held_valid;
    if (start && start_held) begin
      held_valid_next[oldest] = 1'b0;
    end
    if (store) begin
      held_valid_next[gr_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_older <= 1'b0;
      lane_free  <= '0;
    end else begin
      held_valid <= held_valid_next;
      lane_free  <= ~held_valid_next;
      if (store) begin
        held_older <= !gr_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      held_bank[gr_lane] <= gr_bank;
      held_slot[gr_lane] <= gr_slot;
    end
  end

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
      assert (!(gr_valid && held_valid[gr_lane]))
        else $error("rau_egress: grant to an entry that is still held");
    end
  end
`endif

  // LANES
  logic [1:0]              bank_clear;
  logic [1:0][BANK_W-1:0]  issue_bank;
  logic [1:0]              word_pop;
  logic [1:0]              word_ready;
  logic [1:0]              word_first;
  logic [1:0]              word_last;
  logic [1:0][511:0]       word_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    rau_eg_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .start      (start && (start_lane == lane[0])),
      .start_bank (start_bank),
      .start_slot (start_slot),
      .idle       (idle[lane]),
      .rq_valid   (rq_valid[lane]),
      .rq_bank    (rq_bank[lane]),
      .rq_addr    (rq_addr[lane]),
      .bank_clear (bank_clear[lane]),
      .issue_bank (issue_bank[lane]),
      .done_valid (done_valid[lane]),
      .done_bank  (done_bank[lane]),
      .done_slot  (done_slot[lane]),
      .rt_valid   (rt_valid[lane]),
      .rt_data    (rt_data[lane]),
      .word_pop   (word_pop[lane]),
      .word_ready (word_ready[lane]),
      .word_first (word_first[lane]),
      .word_last  (word_last[lane]),
      .word_data  (word_data[lane])
    );
  end

  // BANK BUSY
  // A bank is busy from its grant until its last row is issued, or one cycle less when the
  // last row is sure to issue next. The release engine never grants a busy bank, so a set
  // and a clear of one bank do not meet; a set would win.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int bank = 0; bank < N_BANK; bank++) begin
        logic set;
        logic clear;
        set   = gr_valid && (gr_bank == BANK_W'(bank));
        clear = (bank_clear[0] && (issue_bank[0] == BANK_W'(bank)))
             || (bank_clear[1] && (issue_bank[1] == BANK_W'(bank)));
        bank_busy[bank] <= set || (bank_busy[bank] && !clear);
      end
    end
  end

  // GRANT ORDER
  logic [ORDER_DEPTH-1:0]         order_lane;
  logic [$clog2(ORDER_DEPTH)-1:0] order_head;
  logic [$clog2(ORDER_DEPTH)-1:0] order_tail;
  logic [$clog2(ORDER_DEPTH):0]   order_count;
  logic                           head_lane;       // lane of the oldest cell, a flop
  logic                           order_pop;
  logic [$clog2(ORDER_DEPTH)-1:0] order_next;

  assign order_next = order_head + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (start) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 1'b1;
      end
      if (start && !order_pop) begin
        order_count <= order_count + 1'b1;
      end else if (order_pop && !start) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  // The head lane is kept in a flop because it selects 512 bits of staging.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lane <= 1'b0;
    end else if (order_pop) begin
      head_lane <= (order_count == 1) ? start_lane : order_lane[order_next];
    end else if (order_count == '0) begin
      head_lane <= start_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      order_lane[order_tail] <= start_lane;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(start && !order_pop && (order_count == ($clog2(ORDER_DEPTH) + 1)'(ORDER_DEPTH))))
        else $error("rau_egress: grant order queue full");
    end
  end
`endif

  // WORD SELECT
  // A word leaves as soon as both of its rows are staged. In steady traffic a cell reaches
  // the head with five or more rows staged, so its words leave back to back.
  logic         room;
  logic         push;
  logic [511:0] push_data;
  logic         push_sop;

  assign push      = (order_count != '0) && word_ready[head_lane] && room;
  assign push_data = word_data[head_lane];
  assign push_sop  = word_first[head_lane];
  assign order_pop = push && word_last[head_lane];
  assign word_pop  = {push && head_lane, push && !head_lane};

  // OUTPUT
  rau_eg_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (rst_async_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (push_data),
    .push_sop    (push_sop),
    .room        (room),
    .eg_data     (eg_data),
    .eg_sop      (eg_sop),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready)
  );

endmodule

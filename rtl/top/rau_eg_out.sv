// Egress output pair of word registers with a registered eg_ready.
module rau_eg_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,        // asynchronously asserted core reset, gates eg_valid only
  input  logic         scan_en,

  // Words from the staging
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic         push_sop,
  output logic         room,

  // Egress port
  output logic [511:0] eg_data,
  output logic         eg_sop,
  output logic         eg_valid,
  input  logic         eg_ready
);

  logic [511:0] slot_data [2];
  logic         slot_sop  [2];
  logic         head_q;
  logic [1:0]   count_q;
  logic         ready_q;
  logic         shown_q;

  logic         taken;
  logic         head;
  logic [1:0]   count;
  logic         write_slot;

  // SETTLE LAST TRANSFER
  // eg_ready enters a flop first, so the transfer made at the last edge is applied one
  // cycle late. The second register holds the word pushed while that was unknown.
  assign taken      = ready_q && shown_q;
  assign head       = head_q ^ taken;
  assign count      = count_q - {1'b0, taken};
  assign room       = (count != 2'd2);
  assign write_slot = head ^ count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= 1'b0;
      count_q <= 2'd0;
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      head_q  <= head;
      count_q <= count + {1'b0, push};
      ready_q <= eg_ready;
      shown_q <= (count != 2'd0);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [511:0] word_data;
    logic         word_sop;

    rau_icg u_icg (
      .clk     (clk),
      .en      (push && (write_slot == slot[0])),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_data <= push_data;
      word_sop  <= push_sop;
    end

    assign slot_data[slot] = word_data;
    assign slot_sop[slot]  = word_sop;
  end

  // PORT
  assign eg_data  = slot_data[head];
  assign eg_sop   = slot_sop[head] && (count != 2'd0);
  assign eg_valid = (count != 2'd0) && rst_async_n;

endmodule

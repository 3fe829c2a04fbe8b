// FIFO reader that pairs lane words into bank rows and captures the header.
module port_gear (
  input  logic         cclk,
  input  logic         rst_n,          // core reset
  input  logic         flush_n,        // core reset or lane flush
  input  logic         rd_empty,
  output logic         rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [137:0] rd_word,        // bits 137:133 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         row_ready,
  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic [255:0] row_data,
  output logic [6:0]   cell_ctx,
  output logic [15:0]  cell_seq,
  output logic         cell_hdr_bad,
  output logic         cell_end,
  output logic         cell_crc_ok,
  output logic         cell_lane_error,
  output logic         cell_abort
);

  // FIFO WORD
  logic         word_valid;
  logic [127:0] word;
  logic         first;
  logic         last;

  assign rd_en = !rd_empty & flush_n & row_ready;
  assign word  = rd_word[127:0];
  assign first = rd_word[128];
  assign last  = rd_word[129];

  always_ff @(posedge cclk) begin
    if (!flush_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rd_en;
    end
  end

  // GEARBOX
  logic         cell_open;
  logic [3:0]   word_index;
  logic [127:0] half;
  logic         take_first;
  logic         take_next;

  assign take_first = flush_n & word_valid & first;
  assign take_next  = flush_n & word_valid & !first & cell_open;

  // Words arrive in cell order, so a row completes on every odd word.
  assign row_valid       = take_next & word_index[0];
  assign row_index       = word_index[3:1];
  assign row_data        = {word, half};
  assign cell_end        = take_next & last;
  assign cell_crc_ok     = rd_word[131];
  assign cell_lane_error = rd_word[132];
  assign cell_abort      = cell_open & (take_first | !flush_n);

  always_ff @(posedge cclk) begin
    if (!flush_n) begin
      cell_open  <= 1'b0;
      word_index <= 4'd0;
    end else if (take_first) begin
      cell_open  <= 1'b1;
      word_index <= 4'd1;
    end else if (take_next) begin
      word_index <= word_index + 4'd1;
      if (last) begin
        cell_open <= 1'b0;
      end
    end
  end

  // The even word of a row is always the word read just before the odd one,
  // so the half register simply keeps the last word read.
  always_ff @(posedge cclk) begin
    if (word_valid) begin
      half <= word;
    end
  end

  // HEADER CAPTURE
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      cell_ctx     <= 7'd0;
      cell_seq     <= 16'd0;
      cell_hdr_bad <= 1'b0;
    end else if (take_first) begin
      cell_ctx     <= word[6:0];
      cell_seq     <= word[23:8];
      cell_hdr_bad <= rd_word[130];
    end
  end

endmodule

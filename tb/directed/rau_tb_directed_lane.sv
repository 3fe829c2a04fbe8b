module rau_tb_directed_lane #(
  parameter int LANE = 0
) (
  input  logic         lclk,
  output logic [127:0] data,
  output logic [9:0]   sb,
  output logic         valid
);

  import rau_tb_directed_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;

  int  index;
  int  word;
  int  words;
  bit  active;

  initial begin
    data = '0;
    sb = '0;
    valid = 1'b0;
    active = 0;
  end

  // Cells start at byte 0 of a word and follow each other with no idle word.
  always @(posedge lclk) begin
    logic [127:0] next_data;
    logic [9:0]   next_sb;
    logic         next_valid;

    next_data = '0;
    next_sb = '0;
    next_valid = 1'b0;

    if (!active && queue_out[LANE] != queue_in[LANE]) begin
      index = queue_out[LANE] % QUEUE_DEPTH;
      word = 0;
      words = (wire_bytes[LANE][index] + 15) / 16;
      active = 1;
    end

    if (active) begin
      next_valid = 1'b1;
      next_data = wire_data[LANE][index][128*word +: 128];
      next_sb[0] = (word == 0);
      next_sb[5] = wire_error[LANE][index] && word == 8;
      word++;
      if (word == words) begin
        active = 0;
        queue_out[LANE]++;
      end
    end
    source_busy[LANE] = active;

    #(DRIVE_DELAY);
    data <= next_data;
    sb <= next_sb;
    valid <= next_valid;
  end

endmodule

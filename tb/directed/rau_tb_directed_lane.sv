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

  logic [127:0] word_data;
  logic [9:0]   word_sb;
  logic         word_valid;

  initial begin
    data = '0;
    sb = '0;
    valid = 1'b0;
    active = 0;
    word_data = '0;
    word_sb = '0;
    word_valid = 1'b0;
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
      case (wire_shape[LANE][index])
        SHAPE_STRAY: begin
          next_data = wire_data[LANE][index][128*(word % 16) +: 128];
          next_sb[0] = 1'b0;
        end
        SHAPE_BURST: begin
          next_data = wire_data[LANE][index][127:0];
          next_sb[0] = 1'b1;
        end
        default: begin
          next_data = wire_data[LANE][index][128*word +: 128];
          next_sb[0] = (word == 0);
        end
      endcase
      next_sb[5] = wire_error[LANE][index] && word == 8;
      word++;
      if (word == words) begin
        active = 0;
        queue_out[LANE]++;
      end
    end
    source_busy[LANE] = active;
    word_data = next_data;
    word_sb = next_sb;
    word_valid = next_valid;

    #(DRIVE_DELAY);
    data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    sb <= 10'($urandom());
    valid <= 1'($urandom());
  end

  // The word is on the pins only from the falling edge to just after the
  // rising edge, so a lane sampled on the wrong edge takes noise.
  always @(negedge lclk) begin
    #(DRIVE_DELAY);
    data <= word_data;
    sb <= word_sb;
    valid <= word_valid;
  end

endmodule

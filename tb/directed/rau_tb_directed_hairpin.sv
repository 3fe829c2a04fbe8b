module rau_tb_directed_hairpin (
  input  logic         clk,
  input  logic         hp_ready,
  output logic [255:0] hp_data,
  output logic         hp_sop,
  output logic         hp_valid
);

  import rau_pkg::*;
  import rau_model_pkg::*;
  import rau_tb_directed_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;

  int  index;
  int  word;
  int  words;
  bit  active;

  initial begin
    hp_data = '0;
    hp_sop = 1'b0;
    hp_valid = 1'b0;
    active = 0;
  end

  always @(posedge clk) begin
    logic [255:0] next_data;
    logic         next_sop;
    logic         next_valid;

    next_data = hp_data;
    next_sop = hp_sop;
    next_valid = hp_valid;

    if (hp_valid && hp_ready) begin
      word++;
      if (word == words) begin
        active = 0;
        queue_out[HAIRPIN]++;
      end
      next_valid = 1'b0;
    end

    if (!active && queue_out[HAIRPIN] != queue_in[HAIRPIN]) begin
      index = queue_out[HAIRPIN] % QUEUE_DEPTH;
      word = 0;
      words = (wire_shape[HAIRPIN][index] == SHAPE_CELL) ? 8 : (wire_bytes[HAIRPIN][index] + 31) / 32;
      active = 1;
    end

    if (active && !next_valid) begin
      next_valid = 1'b1;
      case (wire_shape[HAIRPIN][index])
        SHAPE_STRAY: begin
          next_data = wire_data[HAIRPIN][index][256*(word % 8) +: 256];
          next_sop = 1'b0;
        end
        SHAPE_BURST: begin
          next_data = wire_data[HAIRPIN][index][255:0];
          next_sop = 1'b1;
        end
        default: begin
          next_data = wire_data[HAIRPIN][index][256*word +: 256];
          next_sop = (word == 0);
        end
      endcase
    end
    source_busy[HAIRPIN] = active;

    #(DRIVE_DELAY);
    hp_data <= next_data;
    hp_sop <= next_sop;
    hp_valid <= next_valid;
  end

endmodule

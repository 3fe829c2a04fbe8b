module rau_tb_hairpin (
  input  logic         clk,
  input  logic         crst_n,
  input  logic         hp_ready,
  output logic [255:0] hp_data,
  output logic         hp_sop,
  output logic         hp_valid
);

  import rau_model_pkg::*;
  import rau_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;

  rau_cell current;
  int      word;                  // word on the bus
  int      words;                 // words of the current cell
  bit      reset_before;          // crst_n was low at the edge before

  logic [255:0] next_data;
  logic         next_sop;
  logic         next_valid;

  function automatic bit word_due();
    if (hairpin_pace != 0) begin
      return hairpin_credit >= 1000;
    end
    return ($urandom() % 100) >= word_gap_pct[HAIRPIN];
  endfunction

  initial begin
    hp_data = '0;
    hp_sop = 1'b0;
    hp_valid = 1'b0;
    current = null;
  end

  // A transfer at this edge moves to the next word, and idle cycles come only between words.
  always @(posedge clk) begin
    next_valid = hp_valid;
    next_data = hp_data;
    next_sop = hp_sop;

    if (!crst_n && reset_before && hp_ready) begin
      fail("hp_ready high during core reset");
    end
    reset_before = !crst_n;

    // A paced source earns its rate every cycle and keeps what hp_ready holds back, but saves
    // no more than one word while it has nothing to send.
    if (hairpin_pace != 0) begin
      hairpin_credit += hairpin_pace;
      if (current == null && source_queue[HAIRPIN].size() == 0 && hairpin_credit > 1000) begin
        hairpin_forgone += hairpin_credit - 1000;
        hairpin_credit = 1000;
      end
    end

    if (hp_valid && hp_ready) begin
      word++;
      if (word == words) begin
        if (words == 8) begin
          cells_delivered[HAIRPIN]++;
        end
        current = null;
      end
      if (hairpin_pace != 0) begin
        hairpin_credit -= 1000;
      end
      next_valid = 1'b0;
    end

    if (hairpin_flush) begin
      current = null;
      next_valid = 1'b0;
      hairpin_credit = 0;
    end else if (!next_valid) begin
      if (current == null && source_queue[HAIRPIN].size() != 0 && word_due()) begin
        current = source_queue[HAIRPIN].pop_front();
        word = 0;
        words = (current.truncate_bytes != 0) ? current.truncate_bytes / 32 : 8;
      end
      if (current != null && word_due()) begin
        next_valid = 1'b1;
        next_data = current.sent[256*word +: 256];
        next_sop = (word == 0);
      end
    end

    source_busy[HAIRPIN] = (current != null);

    #(DRIVE_DELAY);
    hp_data <= next_data;
    hp_sop <= next_sop;
    hp_valid <= next_valid;
  end

endmodule

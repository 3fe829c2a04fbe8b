module rau_tb_lane #(
  parameter int LANE = 0
) (
  input  logic         lclk,
  output logic [127:0] data,
  output logic [9:0]   sb,
  output logic         valid
);

  import rau_model_pkg::*;
  import rau_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;

  rau_cell current;
  rau_cell sampled;               // cell whose last word goes out in this cycle
  int      position;              // next byte of the current cell
  int      limit;                 // bytes of the current cell on the wire
  bit      error_sent;

  logic [127:0] next_data;
  logic [9:0]   next_sb;
  logic         next_valid;

  initial begin
    data = '0;
    sb = '0;
    valid = 1'b0;
    current = null;
    sampled = null;
  end

  function automatic bit take_cell();
    if (source_queue[LANE].size() == 0) begin
      return 0;
    end
    current = source_queue[LANE].pop_front();
    position = 0;
    error_sent = 0;
    limit = (current.truncate_bytes != 0) ? current.truncate_bytes : 256;
    return 1;
  endfunction

  // Fills the word from lane byte k on; returns the lane byte after the current cell.
  function automatic int fill(int k);
    while (k < 16 && position < limit) begin
      next_data[8*k +: 8] = current.sent[8*position +: 8];
      k++;
      position++;
      if (current.lane_error && !error_sent && position >= 128) begin
        next_sb[5] = 1'b1;
        error_sent = 1;
      end
    end
    return k;
  endfunction

  always @(posedge lclk) begin
    int k;
    int start;

    // The edge that samples a cell's last word stamps it for the latency figure.
    if (sampled != null) begin
      sampled.t_last = $realtime;
      sampled = null;
    end

    next_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    next_sb = {4'($urandom()), 6'h00};
    next_valid = 1'b0;

    if (lane_flush[LANE]) begin
      current = null;
    end else if (current != null && ($urandom() % 100) < word_gap_pct[LANE]) begin
      next_valid = 1'b0;
    end else if (current != null) begin
      next_valid = 1'b1;
      k = fill(0);
      if (position >= limit) begin
        if (limit == 256) begin
          sampled = current;
          cells_delivered[LANE]++;
        end
        current = null;
        if (k < 16 && ($urandom() % 100) < back_to_back_pct[LANE] && take_cell()) begin
          next_sb[0] = 1'b1;
          next_sb[4:1] = 4'(k);
          void'(fill(k));
        end
      end
    end else if (($urandom() % 100) >= word_gap_pct[LANE] && take_cell()) begin
      start = (fixed_offset[LANE] >= 0) ? fixed_offset[LANE] : ($urandom() % 16);
      next_valid = 1'b1;
      next_sb[0] = 1'b1;
      next_sb[4:1] = 4'(start);
      void'(fill(start));
    end

    source_busy[LANE] = (current != null);
    lane_words[LANE] += next_valid;
    lane_cycles[LANE]++;

    #(DRIVE_DELAY);
    data <= next_data;
    sb <= next_sb;
    valid <= next_valid;
  end

endmodule

// Lane receiver that aligns cells and checks their CRC and header.
module port_rx
  import rau_pkg::*;
(
  input  logic         lclk,
  input  logic         rst_n,          // lane flush
  input  logic         clear_n,        // core reset seen on the lane side
  input  logic [127:0] ln_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   ln_sb,          // bits 9:6 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ln_valid,
  input  logic         wr_full,
  output logic         wr_en,
  output logic [137:0] wr_word,
  output logic [2:0]   overflow_gray,
  output logic [2:0]   abort_gray,
  output logic [2:0]   corrected_gray
);

  // INPUT REGISTER
  logic         in_valid;
  logic [127:0] in_data;
  logic [5:0]   in_sb;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ln_valid;
    end
  end

  always_ff @(posedge lclk) begin
    in_data <= ln_data;
    in_sb   <= ln_sb[5:0];
  end

  // CELL DELINEATION
  logic         cell_open;
  logic [4:0]   cell_shift;      // byte 0 of the cell in the two-word window, 1 to 16
  logic [3:0]   cell_count;      // aligned words sent
  logic         cell_error;
  logic [127:0] prev_data;

  logic         start;
  logic [3:0]   start_offset;
  logic         lane_error;
  logic         old_fits;
  logic         old_out;
  logic         new_out;
  logic         abort;
  logic [255:0] window;
  logic [127:0] aligned;

  assign start        = in_valid & in_sb[0];
  assign start_offset = in_sb[4:1];
  assign lane_error   = in_sb[5];

  // A start in the last word of an open cell is legal only when that cell
  // ends in the bytes below the new offset. Otherwise the open cell is cut.
  assign old_fits = !in_sb[0] || (!cell_shift[4] && cell_count == 4'd15 && start_offset >= cell_shift[3:0]);
  assign old_out  = in_valid & cell_open & old_fits;
  assign new_out  = start & (start_offset == 4'd0);
  assign abort    = start & cell_open & !old_fits;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      cell_open  <= 1'b0;
      cell_shift <= 5'd16;
      cell_count <= 4'd0;
      cell_error <= 1'b0;
    end else if (in_valid) begin
      if (start) begin
        cell_open  <= 1'b1;
        cell_shift <= (start_offset == 4'd0) ? 5'd16 : {1'b0, start_offset};
        cell_count <= (start_offset == 4'd0) ? 4'd1 : 4'd0;
        cell_error <= lane_error;
      end else if (cell_open) begin
        cell_count <= cell_count + 4'd1;
        cell_error <= cell_error | lane_error;
        if (cell_count == 4'd15) begin
          cell_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (in_valid) begin
      prev_data <= in_data;
    end
  end

  // ALIGNER
  logic         al_valid;
  logic         al_abort;
  logic         al_first;
  logic         al_last;
  logic         al_error;
  logic [127:0] al_data;

  assign window  = {in_data, prev_data};
  assign aligned = window[8*cell_shift +: 128];

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
      al_abort <= 1'b0;
      al_first <= 1'b0;
      al_last  <= 1'b0;
      al_error <= 1'b0;
    end else begin
      al_valid <= old_out | new_out;
      al_abort <= abort;
      al_first <= new_out | (cell_count == 4'd0);
      al_last  <= !new_out && cell_count == 4'd15;
      al_error <= new_out ? lane_error : (cell_error | lane_error);
    end
  end

  // Data registers of the pipeline load every cycle and are qualified by
  // their stage's valid bit, which keeps enables off the wide buses.
  always_ff @(posedge lclk) begin
    al_data <= new_out ? in_data : aligned;
  end

  // CRC AND SYNDROME STAGE
  logic         d2_valid;
  logic         d2_abort;
  logic         d2_first;
  logic         d2_last;
  logic         d2_error;
  logic [127:0] d2_data;
  logic [31:0]  d2_crc_term;
  logic [7:0]   d2_syndrome;

  logic [31:0]  crc_term;
  logic [7:0]   syndrome;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_abort <= 1'b0;
      d2_first <= 1'b0;
      d2_last  <= 1'b0;
      d2_error <= 1'b0;
    end else begin
      d2_valid <= al_valid;
      d2_abort <= al_abort;
      d2_first <= al_first;
      d2_last  <= al_last;
      d2_error <= al_error;
    end
  end

  always_ff @(posedge lclk) begin
    d2_data     <= al_data;
    d2_crc_term <= crc_term;
    d2_syndrome <= syndrome;
  end

  // CHECK AND CORRECT STAGE
  logic         d3_valid;
  logic         d3_abort;
  logic         d3_first;
  logic         d3_last;
  logic         d3_error;
  logic         d3_crc_ok;
  logic         d3_hdr_corr;
  logic         d3_hdr_bad;
  logic [127:0] d3_data;
  logic [31:0]  crc_state;

  logic [31:0]  crc_next;
  logic         crc_match;
  logic [63:0]  header_flip;
  logic         header_corrected;
  logic         header_bad;

  port_crc32 u_crc (
    .word       (al_data),
    .word_term  (crc_term),
    .restart    (d2_first),
    .state      (crc_state),
    .term       (d2_crc_term),
    .next_state (crc_next),
    .residue_ok (crc_match)
  );

  port_secded u_secded (
    .header        (al_data[63:0]),
    .check         (al_data[71:64]),
    .syndrome      (syndrome),
    .held_syndrome (d2_syndrome),
    .flip          (header_flip),
    .corrected     (header_corrected),
    .uncorrectable (header_bad)
  );

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      d3_valid    <= 1'b0;
      d3_abort    <= 1'b0;
      d3_first    <= 1'b0;
      d3_last     <= 1'b0;
      d3_error    <= 1'b0;
      d3_crc_ok   <= 1'b0;
      d3_hdr_corr <= 1'b0;
      d3_hdr_bad  <= 1'b0;
      crc_state   <= 32'hFFFFFFFF;
    end else begin
      d3_valid    <= d2_valid;
      d3_abort    <= d2_abort;
      d3_first    <= d2_first;
      d3_last     <= d2_last;
      d3_error    <= d2_error;
      d3_crc_ok   <= crc_match;
      d3_hdr_corr <= d2_first & header_corrected;
      d3_hdr_bad  <= d2_first & header_bad;
      if (d2_valid) begin
        crc_state <= crc_next;
      end
    end
  end

  // The check byte and the CRC bytes stay as received.
  always_ff @(posedge lclk) begin
    d3_data <= d2_data ^ {64'h0, d2_first ? header_flip : 64'h0};
  end

  // FIFO WRITE
  logic dropping;                // rest of the cell is lost to an overflow
  logic wanted;
  logic overflow;
  logic cut;

  assign wanted   = d3_valid & (d3_first | !dropping);
  assign wr_en    = wanted & !wr_full;
  assign overflow = rst_n & wanted & wr_full;
  assign cut      = rst_n & d3_abort & !dropping;
  assign wr_word  = {5'h00, d3_error, d3_crc_ok, d3_hdr_bad, d3_last, d3_first, d3_data};

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (d3_valid & d3_last) begin
      dropping <= 1'b0;
    end else if (overflow) begin
      dropping <= 1'b1;
    end else if (d3_abort | (d3_valid & d3_first)) begin
      dropping <= 1'b0;
    end
  end

  // EVENT COUNTERS
  // Overflows, cut cells and corrected headers are counted here and crossed
  // as Gray counts, because their cells need not reach the core side whole.
  logic       keep_corrected;
  logic [2:0] overflow_count;
  logic [2:0] abort_count;
  logic [2:0] corrected_count;
  logic [2:0] overflow_next;
  logic [2:0] abort_next;
  logic [2:0] corrected_next;

  assign keep_corrected = rst_n && d3_valid && d3_first && d3_hdr_corr && {1'b0, d3_data[6:0]} < 8'(N_CTX);
  assign overflow_next  = overflow_count + {2'b0, overflow};
  assign abort_next     = abort_count + {2'b0, cut};
  assign corrected_next = corrected_count + {2'b0, keep_corrected};

  always_ff @(posedge lclk) begin
    if (!clear_n) begin
      overflow_count  <= 3'd0;
      overflow_gray   <= 3'd0;
      abort_count     <= 3'd0;
      abort_gray      <= 3'd0;
      corrected_count <= 3'd0;
      corrected_gray  <= 3'd0;
    end else begin
      overflow_count  <= overflow_next;
      overflow_gray   <= overflow_next ^ (overflow_next >> 1);
      abort_count     <= abort_next;
      abort_gray      <= abort_next ^ (abort_next >> 1);
      corrected_count <= corrected_next;
      corrected_gray  <= corrected_next ^ (corrected_next >> 1);
    end
  end

endmodule

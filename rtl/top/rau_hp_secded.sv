// Two-stage SEC-DED check and correction of a 64-bit cell header.
module rau_hp_secded #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [63:0]      in_header,
  input  logic [7:0]       in_check,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [6:0]       out_ctx,        // header fields after correction
  output logic [15:0]      out_seq,
  output logic             out_corrected,
  output logic             out_bad,        // uncorrectable
  output logic             out_flip,       // a data bit was corrected
  output logic [5:0]       out_flip_bit
);

  // Column of data bit i: the i-th byte of weight 3 for bits 0 to 55, then the
  // first eight bytes of weight 5, in increasing numeric order.
  function automatic logic [511:0] make_columns();
    logic [511:0] columns;
    int               next3;
    int               next5;
    columns = '0;
    next3   = 0;
    next5   = 56;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3 && next3 < 56) begin
        columns[8*next3 +: 8] = 8'(value);
        next3++;
      end
      if ($countones(8'(value)) == 5 && next5 < 64) begin
        columns[8*next5 +: 8] = 8'(value);
        next5++;
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = make_columns();   // byte i is the column of data bit i

  logic             stage_valid;
  logic [TAG_W-1:0] stage_tag;
  logic [6:0]       stage_ctx;
  logic [15:0]      stage_seq;
  logic [7:0]       stage_syndrome;
  logic [7:0]       syndrome;
  logic [63:0]      flip;
  logic             single_check;
  logic [5:0]       flip_bit;

  // SYNDROME
  always_comb begin
    syndrome = in_check;
    for (int i = 0; i < 64; i++) begin
      if (in_header[i]) begin
        syndrome = syndrome ^ COLUMNS[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_tag      <= '0;
      stage_ctx      <= '0;
      stage_seq      <= '0;
      stage_syndrome <= '0;
    end else begin
      stage_valid    <= in_valid;
      stage_tag      <= in_tag;
      stage_ctx      <= in_header[6:0];
      stage_seq      <= in_header[23:8];
      stage_syndrome <= syndrome;
    end
  end

  // CORRECTION
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (stage_syndrome == COLUMNS[8*i +: 8]);
    end
  end

  always_comb begin
    flip_bit = '0;
    for (int i = 0; i < 64; i++) begin
      if (flip[i]) begin
        flip_bit = flip_bit | 6'(i);
      end
    end
  end

  assign single_check = ($countones(stage_syndrome) == 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_tag       <= '0;
      out_ctx       <= '0;
      out_seq       <= '0;
      out_corrected <= 1'b0;
      out_bad       <= 1'b0;
      out_flip      <= 1'b0;
      out_flip_bit  <= '0;
    end else begin
      out_valid     <= stage_valid;
      out_tag       <= stage_tag;
      out_ctx       <= stage_ctx ^ flip[6:0];
      out_seq       <= stage_seq ^ flip[23:8];
      out_corrected <= (stage_syndrome != 8'd0) && ((|flip) || single_check);
      out_bad       <= (stage_syndrome != 8'd0) && !(|flip) && !single_check;
      out_flip      <= |flip;
      out_flip_bit  <= flip_bit;
    end
  end

endmodule

// Hsiao (72,64) syndrome and correction of the cell header.
module port_secded (
  input  logic [63:0] header,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome,
  input  logic [7:0]  held_syndrome,
  output logic [63:0] flip,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic int ones(int value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      count = count + ((value >> b) & 1);
    end
    return count;
  endfunction

  // Bits 0 to 55 take the weight-3 columns and bits 56 to 63 the first
  // eight weight-5 columns, each in increasing numeric order. The tables
  // are flat vectors, one column or one row after another.
  function automatic logic [64*8-1:0] columns();
    logic [64*8-1:0] table_value;
    int              next_bit;
    table_value = '0;
    next_bit = 0;
    for (int value = 0; value < 256; value++) begin
      if (ones(value) == 3 && next_bit < 56) begin
        table_value[8*next_bit +: 8] = 8'(value);
        next_bit = next_bit + 1;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (ones(value) == 5 && next_bit < 64) begin
        table_value[8*next_bit +: 8] = 8'(value);
        next_bit = next_bit + 1;
      end
    end
    return table_value;
  endfunction

  function automatic logic [8*64-1:0] rows();
    logic [64*8-1:0] column_table;
    logic [8*64-1:0] row_table;
    column_table = columns();
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 8; j++) begin
        row_table[64*j+i] = column_table[8*i+j];
      end
    end
    return row_table;
  endfunction

  localparam logic [64*8-1:0] COLUMN = columns();
  localparam logic [8*64-1:0] ROW    = rows();

  // SYNDROME
  for (genvar j = 0; j < 8; j++) begin : g_syndrome
    assign syndrome[j] = check[j] ^ (^(header & ROW[64*j +: 64]));
  end

  // CORRECTION
  logic check_bit_error;

  for (genvar i = 0; i < 64; i++) begin : g_flip
    assign flip[i] = held_syndrome == COLUMN[8*i +: 8];
  end

  assign check_bit_error = held_syndrome != 8'h00 && (held_syndrome & (held_syndrome - 8'h01)) == 8'h00;
  assign corrected       = (|flip) | check_bit_error;
  assign uncorrectable   = held_syndrome != 8'h00 && !corrected;

endmodule

// CRC-32 terms of one 128-bit cell word.
module port_crc32 (
  input  logic [127:0] word,
  output logic [31:0]  word_term,
  input  logic         restart,
  input  logic [31:0]  state,
  input  logic [31:0]  term,
  output logic [31:0]  next_state,
  output logic         residue_ok
);

  // IEEE 802.3 polynomial, reflected, so byte 0 and bit 0 go first
  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] advance(logic [31:0] start, logic [127:0] data);
    logic [31:0] value;
    logic        feedback;
    value = start;
    for (int i = 0; i < 128; i++) begin
      feedback = value[0] ^ data[i];
      value = value >> 1;
      if (feedback) begin
        value = value ^ POLY;
      end
    end
    return value;
  endfunction

  // Masks are flat vectors, one 128-bit or 32-bit row per output bit.
  function automatic logic [32*128-1:0] word_masks();
    logic [32*128-1:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int i = 0; i < 128; i++) begin
      column = advance(32'h0, 128'h1 << i);
      for (int j = 0; j < 32; j++) begin
        masks[128*j+i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = advance(32'h1 << i, 128'h0);
      for (int j = 0; j < 32; j++) begin
        masks[32*j+i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*128-1:0] WORD_MASK  = word_masks();
  localparam logic [32*32-1:0]  STATE_MASK = state_masks();
  localparam logic [31:0]       START_TERM = advance(32'hFFFFFFFF, 128'h0);

  // LINEAR TERMS
  logic [31:0] state_term;

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign word_term[j]  = ^(word & WORD_MASK[128*j +: 128]);
    assign state_term[j] = ^(state & STATE_MASK[32*j +: 32]);
  end

  // UPDATE AND CHECK
  assign next_state = (restart ? START_TERM : state_term) ^ term;
  assign residue_ok = next_state == RESIDUE;

endmodule

// One egress read lane: row issue against staging credits, and the staging rows.
module rau_eg_lane
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Next cell
  input  logic              start,
  input  logic [BANK_W-1:0] start_bank,
  input  logic [SLOT_W-1:0] start_slot,
  output logic              idle,               // no cell in issue, so a start is taken now

  // Row issue
  output logic              rq_valid,
  output logic [BANK_W-1:0] rq_bank,
  output logic [7:0]        rq_addr,
  output logic              bank_clear,         // the cell's bank may be granted from the next cycle
  output logic [BANK_W-1:0] issue_bank,
  output logic              done_valid,
  output logic [BANK_W-1:0] done_bank,
  output logic [SLOT_W-1:0] done_slot,

  // Returned rows
  input  logic              rt_valid,
  input  logic [255:0]      rt_data,

  // Staged words
  input  logic              word_pop,
  output logic              word_ready,
  output logic              word_first,
  output logic              word_last,
  output logic [511:0]      word_data
);

  localparam int STAGE_ROWS = 16;

  // Cell in issue
  logic              current_valid;
  logic [BANK_W-1:0] current_bank;
  logic [SLOT_W-1:0] current_slot;
  logic [ROW_W-1:0]  current_row;

  // Issue source
  logic              source_valid;
  logic [BANK_W-1:0] source_bank;
  logic [SLOT_W-1:0] source_slot;
  logic [ROW_W-1:0]  source_row;
  logic              issue;
  logic              issue_last;

  // Credits and staging pointers
  logic [4:0]        issue_count;
  logic [4:0]        write_count;
  logic [4:0]        read_count;
  logic [4:0]        outstanding;
  logic [4:0]        staged;
  logic              credit;
  logic [255:0]      stage_row [STAGE_ROWS];
  logic [7:0]        pair_select;              // one-hot row pair of the next word

  // ISSUE SOURCE
  always_comb begin
    source_valid = 1'b1;
    source_bank  = current_bank;
    source_slot  = current_slot;
    source_row   = current_row;
    if (!current_valid) begin
      source_valid = start;
      source_bank  = start_bank;
      source_slot  = start_slot;
      source_row   = '0;
    end
  end

  assign idle = !current_valid;

  assign outstanding = issue_count - read_count;
  assign credit      = (outstanding != 5'(STAGE_ROWS));
  assign issue       = source_valid && credit;
  assign issue_last  = issue && (source_row == '1);
  assign issue_bank  = source_bank;

  // A cell issuing row 6 with two credits to spare issues row 7 in the next cycle for sure,
  // so its bank is freed one cycle early and a new cell of that bank starts with no gap.
  assign bank_clear  = issue_last || (issue && (source_row == 3'd6) && (outstanding <= 5'(STAGE_ROWS - 2)));

  // LANE STATE
  // done_valid leaves with the last row's request. That read reaches its macro at most three
  // cycles later, and the slot free through the release engine and the writer takes longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_row   <= '0;
      issue_count   <= '0;
      rq_valid      <= 1'b0;
      done_valid    <= 1'b0;
    end else begin
      current_valid <= source_valid && !issue_last;
      if (issue) begin
        current_row <= source_row + 1'b1;
        issue_count <= issue_count + 1'b1;
      end else begin
        current_row <= source_row;
      end
      rq_valid   <= issue;
      done_valid <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    current_bank <= source_bank;
    current_slot <= source_slot;
    rq_bank      <= source_bank;
    rq_addr      <= {source_slot, source_row};
    done_bank    <= source_bank;
    done_slot    <= source_slot;
  end

  // STAGING
  // Rows return in issue order, and every cell has eight, so a cell fills one half of the
  // staging and its word k is the row pair 2k, 2k+1 of that half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count  <= '0;
      pair_select <= 8'd1;
    end else begin
      if (rt_valid) begin
        write_count <= write_count + 1'b1;
      end
      if (word_pop) begin
        read_count  <= read_count + 5'd2;
        pair_select <= {pair_select[6:0], pair_select[7]};
      end
    end
  end

  // Each staging row has its own clock gate in place of 256 enable muxes.
  for (genvar row = 0; row < STAGE_ROWS; row++) begin : g_stage
    logic         row_clk;
    logic [255:0] row_data;

    rau_icg u_icg (
      .clk     (clk),
      .en      (rt_valid && (write_count[3:0] == 4'(row))),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= rt_data;
    end

    assign stage_row[row] = row_data;
  end

  assign staged     = write_count - read_count;
  assign word_ready = (staged >= 5'd2);
  assign word_first = (read_count[2:1] == 2'd0);
  assign word_last  = (read_count[2:1] == 2'd3);

  // The pair select is a one-hot register, so the read is a flat AND-OR.
  always_comb begin
    word_data = '0;
    for (int pair = 0; pair < STAGE_ROWS / 2; pair++) begin
      word_data = word_data | ({stage_row[2 * pair + 1], stage_row[2 * pair]} & {512{pair_select[pair]}});
    end
  end

endmodule

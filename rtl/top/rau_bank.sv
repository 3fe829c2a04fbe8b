// Cell buffer bank of two 256x128 macros, with the read lookahead that holds off its writer.
module rau_bank #(
  parameter int DESC_W = 28
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Row writes
  input  logic              bw_valid,
  input  logic [7:0]        bw_addr,
  input  logic [255:0]      bw_data,
  output logic              bw_ready,

  // Arrival descriptors
  input  logic              arr_in_valid,
  input  logic [DESC_W-1:0] arr_in_desc,
  output logic              arr_out_valid,
  output logic [DESC_W-1:0] arr_out_desc,

  // Row reads
  input  logic              rd_ahead,          // a read reaches the macro two or three cycles on
  input  logic              rd_en,
  input  logic [7:0]        rd_addr,
  output logic [255:0]      rd_data
);

  logic         write_go;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [255:0] ram_rdata;
  logic         read_q;
  logic         data_clk;

  // WRITE ADMISSION
  // The writer may still send two rows after it sees bw_ready low. bw_ready is therefore
  // dropped for every cycle that has a read one or two cycles later, and no row ever meets
  // a read at the macro or needs holding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_ready <= 1'b0;
    end else begin
      bw_ready <= !rd_ahead;
    end
  end

  assign write_go = bw_valid && !rd_en;

  // MACROS
  assign ram_ce   = rd_en || write_go;
  assign ram_addr = rd_en ? rd_addr : bw_addr;

  rau_mem_bank u_ram_lo (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_go),
    .addr  (ram_addr),
    .wdata (bw_data[127:0]),
    .rdata (ram_rdata[127:0])
  );

  rau_mem_bank u_ram_hi (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_go),
    .addr  (ram_addr),
    .wdata (bw_data[255:128]),
    .rdata (ram_rdata[255:128])
  );

  // Read data register beside the macros, clocked only in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en;
    end
  end

  rau_icg u_data_icg (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= ram_rdata;
  end

  // DESCRIPTOR STAGE
  // A cell's last row is in the macro at the end of its own cycle, and the descriptor
  // comes with it or later, so one register is enough to keep the descriptor behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_out_valid <= 1'b0;
    end else begin
      arr_out_valid <= arr_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arr_out_desc <= arr_in_desc;
  end

  // CHECKS
  // Checks start after the first reset, so that a random start state
  // cannot fire them.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(bw_valid && rd_en))
        else $error("rau_bank: row write met a read");
    end
  end
`endif

endmodule

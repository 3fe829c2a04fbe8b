// Register port front end on the register clock.
module rau_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,       // to the core, through its synchronizer
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        core_ack,      // core domain flop
  input  logic [31:0] core_rdata     // core domain flops, settled before core_ack rises
);

  logic        pin_req;
  logic        request_q;
  logic        ack_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  // INPUT REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pin_req      <= 1'b0;
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      pin_req      <= reg_req;
      access_we    <= reg_we;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // REQUEST TO THE CORE
  // The request leaves one cycle after the address and data registers load,
  // so they have settled for a full register clock period before the core
  // samples them.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= pin_req;
    end
  end

  assign request = request_q;

  // ACKNOWLEDGE AND READ DATA
  rau_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= ack_sync;
      if (ack_sync && !ack_q) begin
        rdata_q <= core_rdata;
      end
    end
  end

  // The acknowledge falls with the reset itself, not at the next edge.
  assign reg_ack   = ack_q && reg_rst_n;
  assign reg_rdata = rdata_q;

endmodule

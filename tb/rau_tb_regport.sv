module rau_tb_regport (
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        crst_n,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_req,
  output logic        reg_we,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata
);

  import rau_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;
  localparam int      TIMEOUT_CYCLES = 400;
  localparam int      ACK_CYCLES = 8;

  bit  busy;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 0;
  end

  // HANDSHAKE CHECKS
  always @(posedge rclk) begin
    if (!rrst_n && reg_ack) begin
      fail("reg_ack high during register reset");
    end
    if (rrst_n && !busy && reg_ack && !reg_req) begin
      fail("reg_ack high with no access in progress");
    end
  end

  // REQUEST SERVER
  // A register reset abandons the access in progress, which then completes without acked.
  rau_reg_request request;

  initial begin
    int cycles;
    bit core_reset_seen;
    forever begin
      @(posedge rclk);
      if (reg_queue.size() == 0) begin
        continue;
      end
      request = reg_queue.pop_front();
      core_reset_seen = 0;
      busy = 1;
      #(DRIVE_DELAY);
      reg_we = request.write;
      reg_addr = request.address;
      reg_wdata = request.wdata;
      reg_req = 1'b1;

      cycles = 0;
      forever begin
        @(posedge rclk);
        core_reset_seen |= !crst_n;
        if (!rrst_n) begin
          break;
        end
        if (reg_ack) begin
          request.rdata = reg_rdata;
          request.acked = 1;
          break;
        end
        cycles++;
        if (cycles == ACK_CYCLES + 2 && !core_reset_seen) begin
          fail($sformatf("reg_ack of 0x%03h later than %0d rclk cycles", request.address, ACK_CYCLES));
        end
        if (cycles > TIMEOUT_CYCLES) begin
          fail($sformatf("no reg_ack for access to 0x%03h", request.address));
          break;
        end
      end

      #(DRIVE_DELAY);
      reg_req = 1'b0;
      if (request.acked) begin
        cycles = 0;
        forever begin
          @(posedge rclk);
          if (!reg_ack || !rrst_n) begin
            break;
          end
          cycles++;
          if (cycles == ACK_CYCLES + 2) begin
            fail($sformatf("reg_ack of 0x%03h falls later than %0d rclk cycles", request.address, ACK_CYCLES));
          end
          if (cycles > TIMEOUT_CYCLES) begin
            fail($sformatf("reg_ack of 0x%03h stays high after reg_req fell", request.address));
            break;
          end
        end
      end
      busy = 0;
      request.done = 1;
    end
  end

endmodule

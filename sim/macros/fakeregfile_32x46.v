// Simulation model of the fakeregfile_32x46 two-port register file with the Liberty view's pins.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0] raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0] waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // A read of the word written at the same edge returns the old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule

// Reset synchronizer with asynchronous assertion and two-flop release.
module rau_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_meta;
  logic rst_sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_meta <= 1'b0;
      rst_sync <= 1'b0;
    end else begin
      rst_meta <= 1'b1;
      rst_sync <= rst_meta;
    end
  end

  // Scan shift must not reset the design, so test mode holds the reset inactive.
  assign rst_out_n = rst_sync | test_mode;

endmodule

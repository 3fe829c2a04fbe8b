// Two-flop synchronizer for a level signal.
module rau_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,      // synchronous, in the destination domain
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_out  <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_out  <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule

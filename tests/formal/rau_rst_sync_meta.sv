// Reset synchronizer whose first stage may go metastable on a release, for
// formal proofs. The reset is asserted asynchronously as in the unit; a
// release that comes near a clock edge leaves the first stage at either value.
module rau_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic       rst_meta;
  logic       rst_sync;
  logic       resolved;       // left undriven, so the solver picks it
  logic       rst_previous;
  logic [4:0] rst_held = '0;  // ticks rst_in_n has kept its value

  // AGE OF THE RELEASE
  wire [4:0] rst_age = (rst_in_n != rst_previous) ? 5'd1 : rst_held + 5'd1;

  always_ff @(posedge rau_clocks_formal.tick) begin
    rst_previous <= rst_in_n;
    rst_held     <= (rst_age == 5'h1f) ? rst_held : rst_age;
  end

  // FIRST STAGE
  // With SYNC_WINDOW defined, only a release within that many ticks is
  // uncertain, which is the one-period max delay of the reset's assertion
  // path; without it, the first stage may take either value on every edge
  // until it has taken the release.
`ifdef SYNC_WINDOW
  wire metastable = !rst_meta && (rst_age <= `SYNC_WINDOW);
`else
  wire metastable = !rst_meta;
`endif

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_meta <= 1'b0;
      rst_sync <= 1'b0;
    end else begin
      rst_meta <= metastable ? resolved : 1'b1;
      rst_sync <= rst_meta;
    end
  end

  assign rst_out_n = rst_sync | test_mode;

endmodule

// Two-flop synchronizer whose first stage may go metastable, for formal proofs.
module rau_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic       sync_meta;
  logic       sync_out;
  logic       resolved;     // left undriven, so the solver picks it
  logic       d_previous;
  logic [4:0] d_held = '0;  // ticks d has kept its value

  // AGE OF D
  // The harness tick is reached by name, because the ports must match the
  // synthesized synchronizer.
  wire [4:0] d_age = (d != d_previous) ? 5'd1 : d_held + 5'd1;

  always_ff @(posedge rau_clocks_formal.tick) begin
    d_previous <= d;
    d_held     <= (d_age == 5'h1f) ? d_held : d_age;
  end

  // FIRST STAGE
  // A first stage whose d differs from its value takes either value. With
  // SYNC_WINDOW defined, only a d that changed within that many ticks is
  // uncertain, which is the one-period max delay of the crossing.
`ifdef SYNC_WINDOW
  wire metastable = (d != sync_meta) && (d_age <= `SYNC_WINDOW);
`else
  wire metastable = (d != sync_meta);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_out  <= RESET_VALUE;
    end else begin
      sync_meta <= metastable ? resolved : d;
      sync_out  <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule

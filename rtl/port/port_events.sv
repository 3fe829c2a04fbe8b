// Drop and error event pulses of the partition, one bit per class.
module port_events
  import rau_pkg::*;
(
  input  logic       cclk,
  input  logic       rst_n,
  input  logic       drop_stale,
  input  logic       drop_hdr_bad,
  input  logic       drop_crc,
  input  logic       drop_full,
  input  logic [2:0] overflow_gray,    // lane clock
  input  logic [2:0] abort_gray,       // lane clock
  input  logic [2:0] corrected_gray,   // lane clock
  output logic [7:0] ev_valid
);

  function automatic logic [2:0] from_gray(logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // LANE COUNTS
  logic [2:0] overflow_sync;
  logic [2:0] abort_sync;
  logic [2:0] corrected_sync;

  rau_sync2 u_sync_overflow_0 (.clk(cclk), .rst_n(1'b1), .d(overflow_gray[0]), .q(overflow_sync[0]));
  rau_sync2 u_sync_overflow_1 (.clk(cclk), .rst_n(1'b1), .d(overflow_gray[1]), .q(overflow_sync[1]));
  rau_sync2 u_sync_overflow_2 (.clk(cclk), .rst_n(1'b1), .d(overflow_gray[2]), .q(overflow_sync[2]));
  rau_sync2 u_sync_abort_0 (.clk(cclk), .rst_n(1'b1), .d(abort_gray[0]), .q(abort_sync[0]));
  rau_sync2 u_sync_abort_1 (.clk(cclk), .rst_n(1'b1), .d(abort_gray[1]), .q(abort_sync[1]));
  rau_sync2 u_sync_abort_2 (.clk(cclk), .rst_n(1'b1), .d(abort_gray[2]), .q(abort_sync[2]));
  rau_sync2 u_sync_corrected_0 (.clk(cclk), .rst_n(1'b1), .d(corrected_gray[0]), .q(corrected_sync[0]));
  rau_sync2 u_sync_corrected_1 (.clk(cclk), .rst_n(1'b1), .d(corrected_gray[1]), .q(corrected_sync[1]));
  rau_sync2 u_sync_corrected_2 (.clk(cclk), .rst_n(1'b1), .d(corrected_gray[2]), .q(corrected_sync[2]));

  // Each step between a crossed count and its seen count gives one pulse.
  // A cut cell waits a cycle when the core side drops a cell as CRC in the
  // same cycle, so that both are counted. In the core reset the seen counts
  // follow the crossed counts, which the lane side clears only while its
  // clock runs, so that counts from before the reset give no events after it.
  logic [2:0] overflow_seen;
  logic [2:0] abort_seen;
  logic [2:0] corrected_seen;
  logic       overflow_due;
  logic       abort_due;
  logic       abort_now;
  logic       corrected_due;

  assign overflow_due  = from_gray(overflow_sync) != overflow_seen;
  assign abort_due     = from_gray(abort_sync) != abort_seen;
  assign abort_now     = abort_due & !drop_crc;
  assign corrected_due = from_gray(corrected_sync) != corrected_seen;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      overflow_seen  <= from_gray(overflow_sync);
      abort_seen     <= from_gray(abort_sync);
      corrected_seen <= from_gray(corrected_sync);
    end else begin
      overflow_seen  <= overflow_seen + {2'b0, overflow_due};
      abort_seen     <= abort_seen + {2'b0, abort_now};
      corrected_seen <= corrected_seen + {2'b0, corrected_due};
    end
  end

  // EVENT REGISTER
  logic [N_CLASS-1:0] events;

  // Duplicates and cells beyond the window are judged at the top only.
  always_comb begin
    events               = '0;
    events[EV_STALE]     = drop_stale;
    events[EV_DUPLICATE] = 1'b0;
    events[EV_BEYOND]    = 1'b0;
    events[EV_HDR_BAD]   = drop_hdr_bad;
    events[EV_CRC]       = drop_crc | abort_due;
    events[EV_FULL]      = drop_full;
    events[EV_OVERFLOW]  = overflow_due;
    events[EV_HDR_CORR]  = corrected_due;
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= events;
    end
  end

endmodule

// Shortest high and low pulse at one clock pin, per window of the testbench.
`timescale 1ps/1fs

module pulse_monitor #(
  parameter int INDEX = 0
) (
  input clock
);

  localparam int WINDOWS = 16;

  realtime last_edge;
  logic    last_level = 1'bx;
  int      unknown = 0;
  int      highs [WINDOWS];
  int      lows [WINDOWS];
  realtime min_high [WINDOWS];
  realtime min_low [WINDOWS];

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      highs[w] = 0;
      lows[w] = 0;
      min_high[w] = 1.0e9;
      min_low[w] = 1.0e9;
    end
  end

  // A pulse belongs to the window in which it ends.
  always @(clock) begin
    if (switch_tb.window >= 0) begin
      if (clock === 1'b1 && last_level === 1'b0) begin
        lows[switch_tb.window]++;
        if ($realtime - last_edge < min_low[switch_tb.window]) begin
          min_low[switch_tb.window] = $realtime - last_edge;
        end
      end else if (clock === 1'b0 && last_level === 1'b1) begin
        highs[switch_tb.window]++;
        if ($realtime - last_edge < min_high[switch_tb.window]) begin
          min_high[switch_tb.window] = $realtime - last_edge;
        end
      end else if (clock !== 1'b0 && clock !== 1'b1) begin
        unknown++;
      end
    end
    last_edge = $realtime;
    last_level = clock;
  end

  // One call prints the whole line, so that monitors never interleave.
  always @(switch_tb.report) begin
    string line;
    line = $sformatf("SINK %0d %0d", INDEX, unknown);
    for (int w = 0; w < switch_tb.windows; w++) begin
      line = {line, $sformatf(" %0d:%0d:%.3f:%.3f", highs[w], lows[w], min_high[w], min_low[w])};
    end
    $display("%s", line);
  end

endmodule

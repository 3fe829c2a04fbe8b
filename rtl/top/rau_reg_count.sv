// Saturating 16-bit event counter with two increments a cycle and a clear.
module rau_reg_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        inc_a,
  input  logic        inc_b,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {16'd0, inc_a} + {16'd0, inc_b};

  // A clear wins over the events of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule

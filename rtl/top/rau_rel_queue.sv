// Two-entry descriptor queue whose oldest entry always sits in the output register.
module rau_rel_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             overflow
);

  // Every descriptor is registered before it can be picked, so the pick sees
  // flops only and the input wires from the strip end at this register.
  logic [1:0]       count_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;
  logic             pop;
  logic             head_load;
  logic             tail_load;

  // OUTPUT
  assign out_valid = (count_q != 2'd0);
  assign out_data  = head_q;

  // OCCUPANCY
  assign pop       = out_take & out_valid;
  assign overflow  = in_valid & (count_q == 2'd2) & ~pop;
  assign head_load = (count_q == 2'd0) | pop;
  assign tail_load = in_valid & ((count_q == 2'd1 & ~pop) | (count_q == 2'd2 & pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else if (!overflow) begin
      count_q <= count_q + {1'b0, in_valid} - {1'b0, pop};
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= (count_q == 2'd2) ? tail_q : in_data;
    end
    if (tail_load) begin
      tail_q <= in_data;
    end
  end

endmodule

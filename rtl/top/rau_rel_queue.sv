// Two-entry descriptor queue whose input passes straight through while it is empty.
module rau_rel_queue #(
  parameter int WIDTH = 8,
  parameter int KEY_W = 1                    // top bits shown from the held entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             held,
  output logic [KEY_W-1:0] held_key,
  output logic             overflow
);

  // Entries are written in place and read through a pointer, so a pop only
  // moves the pointer and the data registers never wait for the pick.
  logic [1:0]       count_q;
  logic             read_q;
  logic             write_q;
  logic [WIDTH-1:0] entry_q [2];
  logic             push;
  logic             pop;

  // OUTPUT
  assign held      = (count_q != 2'd0);
  assign out_valid = held | in_valid;
  assign out_data  = held ? entry_q[read_q] : in_data;
  assign held_key  = entry_q[read_q][WIDTH-1 -: KEY_W];

  // OCCUPANCY
  assign pop      = out_take & held;
  assign push     = in_valid & ~(out_take & ~held) & ~(count_q == 2'd2 & ~pop);
  assign overflow = in_valid & (count_q == 2'd2) & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
      read_q  <= read_q ^ pop;
      write_q <= write_q ^ push;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= in_data;
    end
  end

endmodule

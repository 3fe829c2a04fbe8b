// Binary tree that finds the highest set bit of a request vector.
module rau_rel_ffs #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] winner
);

  localparam int LEVELS = $clog2(WIDTH);

  // Level l holds WIDTH >> (l + 1) nodes, each with the l + 1 low bits of its winner.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int NODES = WIDTH >> (l + 1);
    logic [NODES-1:0]      valid;
    logic [NODES-1:0][l:0] index;
    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (l == 0) begin : g_leaf
        assign valid[n] = request[2*n+1] | request[2*n];
        assign index[n] = request[2*n+1];
      end else begin : g_inner
        logic upper;
        assign upper    = g_level[l-1].valid[2*n+1];
        assign valid[n] = upper | g_level[l-1].valid[2*n];
        assign index[n] = upper ? {1'b1, g_level[l-1].index[2*n+1]} : {1'b0, g_level[l-1].index[2*n]};
      end
    end
  end

  assign found  = g_level[LEVELS-1].valid[0];
  assign winner = g_level[LEVELS-1].index[0];

endmodule

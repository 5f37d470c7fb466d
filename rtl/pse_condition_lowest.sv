module pse_condition_lowest #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  // binary tree: each node keeps the lower half's index when that half has a set bit
  for (genvar l = 0; l <= INDEX_BITS; l++) begin : g_level
    localparam int NODES = WIDTH >> l;

    logic [NODES-1:0] node_found;
    logic [INDEX_BITS-1:0] node_index [NODES];

    if (l == 0) begin : g_leaf
      assign node_found = bits;
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign node_index[n] = '0;
      end
    end else begin : g_tree
      for (genvar n = 0; n < NODES; n++) begin : g_node
        logic low_found;

        assign low_found = g_level[l-1].node_found[2*n];
        assign node_found[n] = low_found || g_level[l-1].node_found[2*n+1];
        assign node_index[n] = low_found ? g_level[l-1].node_index[2*n]
                                         : (g_level[l-1].node_index[2*n+1] | INDEX_BITS'(1 << (l - 1)));
      end
    end
  end

  assign found = g_level[INDEX_BITS].node_found[0];
  assign index = g_level[INDEX_BITS].node_index[0];

endmodule

// Index of the lowest set bit of a request vector, found by a binary tree.
module ssc_lowest #(
  parameter  int WIDTH = 64,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int LEAVES = 1 << INDEX_WIDTH;

  logic [LEAVES-1:0]      padded;
  logic [2*LEAVES-1:1]    node_found;
  logic [INDEX_WIDTH-1:0] node_index [2*LEAVES];

  assign padded = LEAVES'(request);

  // Node k has children 2k and 2k+1, leaves sit at LEAVES to 2*LEAVES-1.
  always_comb begin
    node_index[0] = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_found[LEAVES + leaf] = padded[leaf];
      node_index[LEAVES + leaf] = INDEX_WIDTH'(leaf);
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
      node_index[node] = node_found[2 * node] ? node_index[2 * node] : node_index[2 * node + 1];
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule

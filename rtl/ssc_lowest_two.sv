// Indices of the two lowest set bits of a request vector, found by a binary tree.
module ssc_lowest_two #(
  parameter  int WIDTH = 64,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   first_found,
  output logic [INDEX_WIDTH-1:0] first_index,
  output logic                   second_found,
  output logic [INDEX_WIDTH-1:0] second_index
);

  localparam int LEAVES = 1 << INDEX_WIDTH;

  logic [LEAVES-1:0]      padded;
  logic [2*LEAVES-1:1]    node_one;       // at least one set bit below
  logic [2*LEAVES-1:1]    node_two;       // at least two set bits below
  logic [INDEX_WIDTH-1:0] node_first [2*LEAVES];
  logic [INDEX_WIDTH-1:0] node_second [2*LEAVES];

  assign padded = LEAVES'(request);

  // TREE
  // Node k has children 2k and 2k+1, leaves sit at LEAVES to 2*LEAVES-1.
  always_comb begin
    node_first[0] = '0;
    node_second[0] = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_one[LEAVES + leaf] = padded[leaf];
      node_two[LEAVES + leaf] = 1'b0;
      node_first[LEAVES + leaf] = INDEX_WIDTH'(leaf);
      node_second[LEAVES + leaf] = INDEX_WIDTH'(leaf);
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      node_one[node] = node_one[2 * node] | node_one[2 * node + 1];
      node_two[node] = node_two[2 * node] | node_two[2 * node + 1] | (node_one[2 * node] & node_one[2 * node + 1]);
      node_first[node] = node_one[2 * node] ? node_first[2 * node] : node_first[2 * node + 1];
      if (node_two[2 * node]) begin
        node_second[node] = node_second[2 * node];
      end else if (node_one[2 * node]) begin
        node_second[node] = node_first[2 * node + 1];
      end else begin
        node_second[node] = node_second[2 * node + 1];
      end
    end
  end

  assign first_found = node_one[1];
  assign first_index = node_first[1];
  assign second_found = node_two[1];
  assign second_index = node_second[1];

endmodule

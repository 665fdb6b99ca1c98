// Residue modulo 3

module upr_mod3 #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int LEVELS = (DIGITS > 1) ? $clog2(DIGITS) : 0;
  localparam int LEAVES = 1 << LEVELS;

  logic [2*LEAVES-1:0] padded;

  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign padded = {{(2*LEAVES-WIDTH){1'b0}}, value};

  // Add digit residues level by level
  // Each base-4 digit is its own residue, except 3, because 4 is 1 modulo 3.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    logic [1:0] node [NODES];

    for (genvar position = 0; position < NODES; position++) begin : g_node
      if (level == 0) begin : g_leaf
        assign node[position] = (padded[2*position +: 2] == 2'd3) ? 2'd0 : padded[2*position +: 2];
      end else begin : g_sum
        assign node[position] = add_mod3(g_level[level-1].node[2*position], g_level[level-1].node[2*position+1]);
      end
    end
  end

  assign residue = g_level[LEVELS].node[0];

endmodule

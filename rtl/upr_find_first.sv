// Lowest set bit

module upr_find_first #(
  parameter int WIDTH = 128,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   vector,
  output logic               found,
  output logic [WIDTH-1:0]   one_hot,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];
  logic [WIDTH-1:0] below;

  // Build an inclusive prefix OR in log depth
  assign prefix[0] = vector;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign prefix[level+1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign below = {prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign one_hot = vector & ~below;
  assign found = prefix[LEVELS][WIDTH-1];

  // Encode the one-hot result
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      index = index | (one_hot[position] ? INDEX_W'(position) : '0);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// eq_prefix_carry.sv
// Sklansky parallel prefix of generate and propagate
// ----------------------------------------------------------------------------

module eq_prefix_carry #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bit_generate,
  input  logic [WIDTH-1:0] bit_propagate,
  output logic [WIDTH-1:0] group_generate,
  output logic [WIDTH-1:0] group_propagate
);

  localparam int LEVELS = $clog2(WIDTH);

  // Level l covers bits [i:0] for every i below 2^(l+1)
  logic [LEVELS:0][WIDTH-1:0] level_generate;
  logic [LEVELS:0][WIDTH-1:0] level_propagate;

  assign level_generate[0]  = bit_generate;
  assign level_propagate[0] = bit_propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (((position >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((position >> level) << level) - 1;

        assign level_generate[level+1][position]  = level_generate[level][position]
                                                  | (level_propagate[level][position]
                                                     & level_generate[level][SOURCE]);
        assign level_propagate[level+1][position] = level_propagate[level][position]
                                                  & level_propagate[level][SOURCE];
      end else begin : g_pass
        assign level_generate[level+1][position]  = level_generate[level][position];
        assign level_propagate[level+1][position] = level_propagate[level][position];
      end
    end
  end

  assign group_generate  = level_generate[LEVELS];
  assign group_propagate = level_propagate[LEVELS];

endmodule

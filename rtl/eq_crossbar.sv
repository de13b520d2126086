// ----------------------------------------------------------------------------
// eq_crossbar.sv
// Steers one row of each macro group to its lane
// ----------------------------------------------------------------------------

module eq_crossbar #(
  parameter int LANES = 2
) (
  input  logic [63:0]         read_data_even,
  input  logic [63:0]         read_data_odd,
  input  logic [LANES-1:0]    lane_odd,
  output logic [64*LANES-1:0] coefficients
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign coefficients[64*lane +: 64] = lane_odd[lane] ? read_data_odd : read_data_even;
  end

endmodule

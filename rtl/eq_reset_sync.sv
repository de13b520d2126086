// ----------------------------------------------------------------------------
// eq_reset_sync.sv
// Reset synchronizer with scan test bypass
// ----------------------------------------------------------------------------

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  // Assertion and release both take two edges, because every flop resets synchronously
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_in;
    stage_2 <= stage_1;
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule

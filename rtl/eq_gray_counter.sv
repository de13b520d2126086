// ----------------------------------------------------------------------------
// eq_gray_counter.sv
// Event counter with Gray-coded state
// ----------------------------------------------------------------------------

module eq_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] count_gray
);

  // count_odd is the binary count's least significant bit, which is also the
  // parity of the Gray code, kept in a flop to keep the parity tree off the path
  logic             count_odd;
  logic [WIDTH-1:0] lower_clear;
  logic [WIDTH-1:0] toggle;

  // No set bit below each position
  assign lower_clear[0] = 1'b1;

  for (genvar position = 1; position < WIDTH; position++) begin : g_lower_clear
    assign lower_clear[position] = lower_clear[position-1] & ~count_gray[position-1];
  end

  // Bit that changes on the next increment
  assign toggle[0] = ~count_odd;

  for (genvar position = 1; position < WIDTH - 1; position++) begin : g_toggle
    assign toggle[position] = count_odd & count_gray[position-1] & lower_clear[position-1];
  end

  // The top bit also takes the wrap from the last code back to zero
  assign toggle[WIDTH-1] = count_odd & lower_clear[WIDTH-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_gray <= '0;
      count_odd  <= 1'b0;
    end else if (increment) begin
      count_gray <= count_gray ^ toggle;
      count_odd  <= ~count_odd;
    end
  end

endmodule

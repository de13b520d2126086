// ----------------------------------------------------------------------------
// eq_tap_store.sv
// Sixteen coefficient macros in even and odd groups
// ----------------------------------------------------------------------------

module eq_tap_store (
  input  logic         read_clk,
  input  logic         write_clk,
  input  logic         scan_en,
  input  logic         read_enable_even,
  input  logic         read_enable_odd,
  input  logic [5:0]   read_address_even,
  input  logic [5:0]   read_address_odd,
  output logic [511:0] read_data_even,
  output logic [511:0] read_data_odd,
  input  logic [15:0]  write_enable,
  input  logic [5:0]   write_address,
  input  logic [63:0]  write_data
);

  localparam int ROWS = 8;

  // Macro k of each group holds matrix row k
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    eq_tap_ram u_even (
      .read_clk      (read_clk),
      .write_clk     (write_clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable_even),
      .read_address  (read_address_even),
      .read_data     (read_data_even[64*row +: 64]),
      .write_enable  (write_enable[row]),
      .write_address (write_address),
      .write_data    (write_data)
    );

    eq_tap_ram u_odd (
      .read_clk      (read_clk),
      .write_clk     (write_clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable_odd),
      .read_address  (read_address_odd),
      .read_data     (read_data_odd[64*row +: 64]),
      .write_enable  (write_enable[ROWS+row]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

endmodule

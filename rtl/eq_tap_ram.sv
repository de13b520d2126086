// ----------------------------------------------------------------------------
// eq_tap_ram.sv
// Wrapper for one tap-store register file macro
// ----------------------------------------------------------------------------

module eq_tap_ram (
  input  logic        read_clk,
  input  logic        write_clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_read_enable;
  logic macro_write_enable;

  // Shifting must never write or read the store
  assign macro_read_enable  = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  // Full rows are written, so the bit mask is tied high
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

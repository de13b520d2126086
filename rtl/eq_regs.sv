// ----------------------------------------------------------------------------
// eq_regs.sv
// Register file on the request and acknowledge port
// ----------------------------------------------------------------------------

module eq_regs #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic [63:0]             active_bank,
  input  logic [15:0]             parity_count_gray,
  input  logic [LANES-1:0][15:0]  saturation_count_gray,
  input  logic [15:0]             swap_count_gray
);

  // Counts in register order
  localparam int PARITY     = 0;
  localparam int SATURATION = 1;
  localparam int SWAP       = LANES + 1;
  localparam int COUNTS     = LANES + 2;

  // Addresses
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h004;
  localparam logic [11:0] ADDRESS_CLEAR        = 12'h008;
  localparam logic [11:0] ADDRESS_PARITY_1     = 12'h010;
  localparam logic [11:0] ADDRESS_SATURATION_0 = 12'h014;
  localparam logic [11:0] ADDRESS_SATURATION_1 = 12'h018;
  localparam logic [11:0] ADDRESS_SWAP         = 12'h01C;
  localparam logic [11:0] ADDRESS_ACTIVE_0     = 12'h020;
  localparam logic [11:0] ADDRESS_ACTIVE_1     = 12'h024;

  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h01, 8'(LANES)};

  // --------------------------------------------------------------------------
  // Crossings from dsp_clk
  // --------------------------------------------------------------------------

  logic [COUNTS-1:0][15:0] count_gray;
  logic [COUNTS-1:0][15:0] count_sync;
  logic [63:0]             bank_sync;

  assign count_gray[PARITY] = parity_count_gray;
  assign count_gray[SWAP]   = swap_count_gray;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_saturation
    assign count_gray[SATURATION+lane] = saturation_count_gray[lane];
  end

  // Gray code changes one bit per event, so bitwise sampling gives a true count
  for (genvar count = 0; count < COUNTS; count++) begin : g_count_sync
    for (genvar position = 0; position < 16; position++) begin : g_bit
      eq_sync u_count_sync (
        .clk      (clk),
        .data_in  (count_gray[count][position]),
        .data_out (count_sync[count][position])
      );
    end
  end

  for (genvar subcarrier = 0; subcarrier < 64; subcarrier++) begin : g_bank_sync
    eq_sync u_bank_sync (
      .clk      (clk),
      .data_in  (active_bank[subcarrier]),
      .data_out (bank_sync[subcarrier])
    );
  end

  // --------------------------------------------------------------------------
  // Counts relative to their bases
  // --------------------------------------------------------------------------

  logic [COUNTS-1:0][15:0] count_binary;
  logic [COUNTS-1:0][15:0] count_base;
  logic [COUNTS-1:0][15:0] count_value;
  logic [COUNTS-1:0]       count_clear;
  logic                    accept;
  logic                    write_accept;
  logic                    parity_error;

  for (genvar count = 0; count < COUNTS; count++) begin : g_count
    for (genvar position = 0; position < 16; position++) begin : g_decode
      assign count_binary[count][position] = ^count_sync[count][15:position];
    end

    assign count_value[count] = count_binary[count] - count_base[count];

    // Bases follow the count during reset, so every count reads zero after it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_base[count] <= count_binary[count];
      end else if (write_accept && count_clear[count]) begin
        count_base[count] <= count_binary[count];
      end
    end
  end

  assign parity_error = count_value[PARITY] != 16'd0;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  // No acknowledge in the cycle after an acknowledge, so a request held
  // through the acknowledge cycle is taken as a new one
  assign accept       = reg_req & ~reg_ack;
  assign write_accept = accept & reg_write;

  always_comb begin
    count_clear = '0;
    if (reg_addr == ADDRESS_STATUS) begin
      count_clear[PARITY] = reg_wdata[1];
    end
    if (reg_addr == ADDRESS_CLEAR) begin
      count_clear[PARITY] = reg_wdata[3];
      count_clear[SWAP]   = reg_wdata[2];
      for (int lane = 0; lane < LANES; lane++) begin
        count_clear[SATURATION+lane] = reg_wdata[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDRESS_ID: begin
        read_value = IDENTIFIER;
      end
      ADDRESS_STATUS: begin
        read_value[1] = parity_error;
      end
      ADDRESS_PARITY_1: begin
        read_value[15:0] = count_value[PARITY];
      end
      ADDRESS_SATURATION_0: begin
        read_value[15:0] = count_value[SATURATION];
      end
      ADDRESS_SATURATION_1: begin
        if (LANES > 1) begin
          read_value[15:0] = count_value[SATURATION+1];
        end
      end
      ADDRESS_SWAP: begin
        read_value[15:0] = count_value[SWAP];
      end
      ADDRESS_ACTIVE_0: begin
        read_value = bank_sync[31:0];
      end
      ADDRESS_ACTIVE_1: begin
        read_value = bank_sync[63:32];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= accept;
      reg_rdata <= (accept && !reg_write) ? read_value : '0;
    end
  end

endmodule

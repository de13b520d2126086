// ----------------------------------------------------------------------------
// stallion_eq.sv
// Top level of the dual-carrier MIMO equalizer slice
// ----------------------------------------------------------------------------

module stallion_eq #(
  parameter int LANES = 2
) (
  input  logic                  dsp_clk,
  input  logic                  dsp_rst_n,
  input  logic [LANES-1:0]      in_valid,
  input  logic [6*LANES-1:0]    in_index,
  input  logic [48*LANES-1:0]   in_data,

  output logic [LANES-1:0]      out_valid,
  output logic [6*LANES-1:0]    out_index,
  output logic [64*LANES-1:0]   out_data,

  input  logic                  tap_clk,
  input  logic                  tap_rst_n,
  input  logic                  tap_wr_valid,
  input  logic [5:0]            tap_wr_index,
  input  logic [2:0]            tap_wr_row,
  input  logic [63:0]           tap_wr_data,
  output logic                  tap_wr_ready,
  input  logic                  tap_swap_valid,
  input  logic [5:0]            tap_swap_index,
  output logic                  tap_swap_ready,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out,

  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  localparam int ROWS = 8;

  // Rows whose pipelines also drive the lane's valid and index pins
  localparam int STATUS_ROW_0 = 3;
  localparam int STATUS_ROW_1 = 4;

  // --------------------------------------------------------------------------
  // Resets and test controls
  // --------------------------------------------------------------------------

  logic clock_gate_test;
  logic dsp_rst_n_sync;
  logic tap_rst_n_sync;
  logic reg_rst_n_sync;
  logic tap_rst_n_dsp;
  logic reg_rst_n_dsp;

  assign clock_gate_test = scan_en | test_mode;

  eq_reset_sync u_dsp_reset (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dsp_rst_n_sync)
  );

  eq_reset_sync u_tap_reset (
    .clk       (tap_clk),
    .rst_n_in  (tap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n_sync)
  );

  eq_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // Tap and register resets seen on dsp_clk, for the power-up clears only
  eq_reset_sync u_tap_reset_dsp (
    .clk       (dsp_clk),
    .rst_n_in  (tap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n_dsp)
  );

  eq_reset_sync u_reg_reset_dsp (
    .clk       (dsp_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_dsp)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input staging (E0, E1)
  // --------------------------------------------------------------------------

  logic [63:0]          active_bank;
  logic                 read_enable_even;
  logic                 read_enable_odd;
  logic [5:0]           read_address_even;
  logic [5:0]           read_address_odd;
  logic [LANES-1:0]     lane_valid;
  logic [6*LANES-1:0]   lane_index;
  logic [48*LANES-1:0]  lane_data;
  logic                 parity_event;

  eq_input_stage #(
    .LANES (LANES)
  ) u_input_stage (
    .clk               (dsp_clk),
    .rst_n             (dsp_rst_n_sync),
    .clock_gate_test   (clock_gate_test),
    .in_valid          (in_valid),
    .in_index          (in_index),
    .in_data           (in_data),
    .active_bank       (active_bank),
    .read_enable_even  (read_enable_even),
    .read_enable_odd   (read_enable_odd),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .lane_valid        (lane_valid),
    .lane_index        (lane_index),
    .lane_data         (lane_data),
    .parity_event      (parity_event)
  );

  // --------------------------------------------------------------------------
  // Tap store (read address at E2, data into E3)
  // --------------------------------------------------------------------------

  logic [64*ROWS-1:0]   read_data_even;
  logic [64*ROWS-1:0]   read_data_odd;
  logic [2*ROWS-1:0]    memory_write_enable;
  logic [5:0]           memory_write_address;
  logic [63:0]          memory_write_data;

  eq_tap_store u_tap_store (
    .read_clk           (dsp_clk),
    .write_clk          (tap_clk),
    .scan_en            (scan_en),
    .read_enable_even   (read_enable_even),
    .read_enable_odd    (read_enable_odd),
    .read_address_even  (read_address_even),
    .read_address_odd   (read_address_odd),
    .read_data_even     (read_data_even),
    .read_data_odd      (read_data_odd),
    .write_enable       (memory_write_enable),
    .write_address      (memory_write_address),
    .write_data         (memory_write_data)
  );

  // --------------------------------------------------------------------------
  // Row slices: crossbar and multiply-accumulate (E2 to E6)
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][LANES-1:0]       row_valid;
  logic [ROWS-1:0][LANES-1:0][5:0]  row_index;
  logic [ROWS-1:0][LANES-1:0]       row_saturated;
  logic [ROWS-1:0][LANES-1:0]       row_odd;
  logic [LANES-1:0]                 saturation_event;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [64*LANES-1:0] coefficients;

    eq_crossbar #(
      .LANES (LANES)
    ) u_crossbar (
      .read_data_even (read_data_even[64*row +: 64]),
      .read_data_odd  (read_data_odd[64*row +: 64]),
      .lane_odd       (row_odd[row]),
      .coefficients   (coefficients)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      eq_row_mac u_mac (
        .clk             (dsp_clk),
        .rst_n           (dsp_rst_n_sync),
        .clock_gate_test (clock_gate_test),
        .valid_in        (lane_valid[lane]),
        .index_in        (lane_index[6*lane +: 6]),
        .data_in         (lane_data[48*lane +: 48]),
        .odd             (row_odd[row][lane]),
        .coefficients    (coefficients[64*lane +: 64]),
        .valid_out       (row_valid[row][lane]),
        .index_out       (row_index[row][lane]),
        .sample_out      (out_data[64*lane + 8*row +: 8]),
        .saturated       (row_saturated[row][lane])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Lane status outputs
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_status
    localparam int STATUS_ROW = (lane == 0) ? STATUS_ROW_0 : STATUS_ROW_1;

    assign out_valid[lane]            = row_valid[STATUS_ROW][lane];
    assign out_index[6*lane +: 6]     = row_index[STATUS_ROW][lane];

    logic [ROWS-1:0] saturated_rows;

    for (genvar row = 0; row < ROWS; row++) begin : g_collect
      assign saturated_rows[row] = row_saturated[row][lane];
    end

    assign saturation_event[lane] = |saturated_rows;
  end

  // --------------------------------------------------------------------------
  // Bank state, swap receiver and event counts (dsp_clk)
  // --------------------------------------------------------------------------

  logic                     swap_request;
  logic [5:0]               swap_index;
  logic                     swap_acknowledge;
  logic [15:0]              parity_count_gray;
  logic [LANES-1:0][15:0]   saturation_count_gray;
  logic [15:0]              swap_count_gray;

  eq_bank_control #(
    .LANES (LANES)
  ) u_bank_control (
    .clk                   (dsp_clk),
    .dsp_rst_n             (dsp_rst_n_sync),
    .tap_rst_n             (tap_rst_n_dsp),
    .reg_rst_n             (reg_rst_n_dsp),
    .swap_request          (swap_request),
    .swap_index            (swap_index),
    .swap_acknowledge      (swap_acknowledge),
    .active_bank           (active_bank),
    .parity_event          (parity_event),
    .saturation_event      (saturation_event),
    .parity_count_gray     (parity_count_gray),
    .saturation_count_gray (saturation_count_gray),
    .swap_count_gray       (swap_count_gray)
  );

  // --------------------------------------------------------------------------
  // Tap write pipeline and swap requester (tap_clk)
  // --------------------------------------------------------------------------

  eq_tap_update u_tap_update (
    .clk               (tap_clk),
    .rst_n             (tap_rst_n_sync),
    .clock_gate_test   (clock_gate_test),
    .tap_wr_valid      (tap_wr_valid),
    .tap_wr_index      (tap_wr_index),
    .tap_wr_row        (tap_wr_row),
    .tap_wr_data       (tap_wr_data),
    .tap_wr_ready      (tap_wr_ready),
    .tap_swap_valid    (tap_swap_valid),
    .tap_swap_index    (tap_swap_index),
    .tap_swap_ready    (tap_swap_ready),
    .active_bank       (active_bank),
    .swap_acknowledge  (swap_acknowledge),
    .swap_request      (swap_request),
    .swap_index        (swap_index),
    .write_enable      (memory_write_enable),
    .write_address     (memory_write_address),
    .write_data        (memory_write_data)
  );

  // --------------------------------------------------------------------------
  // Register file (reg_clk)
  // --------------------------------------------------------------------------

  eq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (reg_clk),
    .rst_n                 (reg_rst_n_sync),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .active_bank           (active_bank),
    .parity_count_gray     (parity_count_gray),
    .saturation_count_gray (saturation_count_gray),
    .swap_count_gray       (swap_count_gray)
  );

endmodule

// ----------------------------------------------------------------------------
// eq_input_stage.sv
// Port registers, lane steering and tap read addresses
// ----------------------------------------------------------------------------

module eq_input_stage #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clock_gate_test,
  input  logic [LANES-1:0]    in_valid,
  input  logic [6*LANES-1:0]  in_index,
  input  logic [48*LANES-1:0] in_data,
  input  logic [63:0]         active_bank,
  output logic                read_enable_even,
  output logic                read_enable_odd,
  output logic [5:0]          read_address_even,
  output logic [5:0]          read_address_odd,
  output logic [LANES-1:0]    lane_valid,
  output logic [6*LANES-1:0]  lane_index,
  output logic [48*LANES-1:0] lane_data,
  output logic                parity_event
);

  // --------------------------------------------------------------------------
  // E0: port registers
  // --------------------------------------------------------------------------

  // The reset synchronizer releases two edges after dsp_rst_n rises, so no
  // vector presented in the first two cycles after release is taken
  logic [LANES-1:0] port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= in_valid;
    end
  end

  logic [LANES-1:0][5:0]  port_index;
  logic [LANES-1:0][47:0] port_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    logic        clock_port;
    logic [5:0]  index_register;
    logic [47:0] data_register;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid[lane]),
      .test_enable (clock_gate_test),
      .gated_clk   (clock_port)
    );

    always_ff @(posedge clock_port) begin
      index_register <= in_index[6*lane +: 6];
      data_register  <= in_data[48*lane +: 48];
    end

    assign port_index[lane] = index_register;
    assign port_data[lane]  = data_register;
  end

  // --------------------------------------------------------------------------
  // E1: lane steering
  // --------------------------------------------------------------------------

  logic [LANES-1:0] even_request;
  logic [LANES-1:0] odd_request;
  logic [LANES-1:0] served;
  logic             even_enable;
  logic             odd_enable;
  logic [5:1]       even_subcarrier;
  logic [5:1]       odd_subcarrier;
  logic             conflict;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign even_request[lane] = port_valid[lane] & ~port_index[lane][0];
    assign odd_request[lane]  = port_valid[lane] & port_index[lane][0];
  end

  // Lane 0 always wins its group. Lane 1 takes the other group, or is dropped
  // when both lanes carry the same parity.
  if (LANES == 2) begin : g_two_lanes
    assign conflict        = (even_request[0] & even_request[1]) | (odd_request[0] & odd_request[1]);
    assign served[0]       = port_valid[0];
    assign served[1]       = port_valid[1] & ~conflict;
    assign even_enable     = even_request[0] | even_request[1];
    assign odd_enable      = odd_request[0] | odd_request[1];
    assign even_subcarrier = even_request[0] ? port_index[0][5:1] : port_index[1][5:1];
    assign odd_subcarrier  = odd_request[0] ? port_index[0][5:1] : port_index[1][5:1];
  end else begin : g_one_lane
    assign conflict        = 1'b0;
    assign served          = port_valid;
    assign even_enable     = even_request[0];
    assign odd_enable      = odd_request[0];
    assign even_subcarrier = port_index[0][5:1];
    assign odd_subcarrier  = port_index[0][5:1];
  end

  // --------------------------------------------------------------------------
  // E1: active bank lookup and read addresses
  // --------------------------------------------------------------------------

  // The group fixes index bit 0, so each lookup is 32:1
  logic [31:0] even_banks;
  logic [31:0] odd_banks;

  for (genvar pair = 0; pair < 32; pair++) begin : g_bank
    assign even_banks[pair] = active_bank[2*pair];
    assign odd_banks[pair]  = active_bank[2*pair+1];
  end

  logic clock_address_even;
  logic clock_address_odd;

  eq_clock_gate u_gate_address_even (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_address_even)
  );

  eq_clock_gate u_gate_address_odd (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_address_odd)
  );

  always_ff @(posedge clock_address_even) begin
    read_address_even <= {even_banks[even_subcarrier], even_subcarrier};
  end

  always_ff @(posedge clock_address_odd) begin
    read_address_odd <= {odd_banks[odd_subcarrier], odd_subcarrier};
  end

  // --------------------------------------------------------------------------
  // E1: control registers and lane copies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_even <= 1'b0;
      read_enable_odd  <= 1'b0;
      lane_valid       <= '0;
      parity_event     <= 1'b0;
    end else begin
      read_enable_even <= even_enable;
      read_enable_odd  <= odd_enable;
      lane_valid       <= served;
      parity_event     <= conflict;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        clock_lane;
    logic [5:0]  index_register;
    logic [47:0] data_register;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[lane]),
      .test_enable (clock_gate_test),
      .gated_clk   (clock_lane)
    );

    always_ff @(posedge clock_lane) begin
      index_register <= port_index[lane];
      data_register  <= port_data[lane];
    end

    assign lane_index[6*lane +: 6]  = index_register;
    assign lane_data[48*lane +: 48] = data_register;
  end

endmodule

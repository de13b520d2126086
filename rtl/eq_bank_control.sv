// ----------------------------------------------------------------------------
// eq_bank_control.sv
// Active bank bits, swap receiver and event counters
// ----------------------------------------------------------------------------

module eq_bank_control #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    dsp_rst_n,
  input  logic                    tap_rst_n,
  input  logic                    reg_rst_n,

  input  logic                    swap_request,
  input  logic [5:0]              swap_index,
  output logic                    swap_acknowledge,
  output logic [63:0]             active_bank,

  input  logic                    parity_event,
  input  logic [LANES-1:0]        saturation_event,
  output logic [15:0]             parity_count_gray,
  output logic [LANES-1:0][15:0]  saturation_count_gray,
  output logic [15:0]             swap_count_gray
);

  // --------------------------------------------------------------------------
  // Power-up clears
  // --------------------------------------------------------------------------

  // A reset of one domain alone must never change which matrix is read, and
  // a pair of resets must never move a count that a base on reg_clk holds
  logic bank_rst_n;
  logic count_rst_n;

  assign bank_rst_n  = dsp_rst_n | tap_rst_n;
  assign count_rst_n = dsp_rst_n | tap_rst_n | reg_rst_n;

  // --------------------------------------------------------------------------
  // Swap receiver
  // --------------------------------------------------------------------------

  logic request_sync;
  logic receiver_idle;
  logic flip;
  logic settle_1;
  logic settle_2;

  eq_sync u_request_sync (
    .clk      (clk),
    .data_in  (swap_request),
    .data_out (request_sync)
  );

  // The receiver is idle only once the request has been seen low, so a high
  // request here is always a new one. swap_index has been stable since the
  // request was launched, two synchronizer edges before this one.
  assign receiver_idle = ~settle_1 & ~settle_2 & ~swap_acknowledge;

  // No flip while the clear holds the receiver idle, or the swap count would
  // run on for every cycle that the old request stays visible
  assign flip = bank_rst_n & receiver_idle & request_sync;

  // Acknowledge two cycles after the flip, when the last read of the old bank
  // has left the macros. A request that drops early still runs the sequence.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      settle_1         <= 1'b0;
      settle_2         <= 1'b0;
      swap_acknowledge <= 1'b0;
    end else begin
      settle_1         <= flip;
      settle_2         <= settle_1;
      swap_acknowledge <= settle_2 | (swap_acknowledge & request_sync);
    end
  end

  // --------------------------------------------------------------------------
  // Active bank bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      active_bank <= '0;
    end else if (flip) begin
      active_bank[swap_index] <= ~active_bank[swap_index];
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Saturation flags come from the row outputs along the whole block
  logic [LANES-1:0] saturation_flag;

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      saturation_flag <= '0;
    end else begin
      saturation_flag <= saturation_event;
    end
  end

  eq_gray_counter #(
    .WIDTH (16)
  ) u_parity_count (
    .clk        (clk),
    .rst_n      (count_rst_n),
    .increment  (parity_event),
    .count_gray (parity_count_gray)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_saturation
    eq_gray_counter #(
      .WIDTH (16)
    ) u_saturation_count (
      .clk        (clk),
      .rst_n      (count_rst_n),
      .increment  (saturation_flag[lane]),
      .count_gray (saturation_count_gray[lane])
    );
  end

  eq_gray_counter #(
    .WIDTH (16)
  ) u_swap_count (
    .clk        (clk),
    .rst_n      (count_rst_n),
    .increment  (flip),
    .count_gray (swap_count_gray)
  );

endmodule

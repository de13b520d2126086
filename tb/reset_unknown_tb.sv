// ----------------------------------------------------------------------------
// reset_unknown_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_unknown_tb #(
  parameter int LANES = 2
);

  // Minimum reset lengths of the specification
  localparam int  DSP_RESET_CYCLES = 8;
  localparam int  TAP_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 4;
  localparam real POWER_UP_NS      = 60.0;

  // ==========================================================================
  // Clocks, mutually asynchronous
  // ==========================================================================

  real dsp_period_ns = 0.941;
  real tap_period_ns = 2.0;
  real reg_period_ns = 10.0;
  int  idle_cycles   = 400;
  int  final_cycles  = 300;

  logic dsp_clk = 1'b0;
  logic tap_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("dsp_period_ns=%f", dsp_period_ns));
    void'($value$plusargs("tap_period_ns=%f", tap_period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("final_cycles=%d", final_cycles));
  end

  // The high phase is a whole number of picoseconds, so the periods stay
  // exact. Start offsets keep the three clocks' edges apart.
  function automatic real high_phase(input real period_ns);
    return $floor(period_ns * 500.0) / 1000.0;
  endfunction

  initial begin
    #0.13;
    forever begin
      dsp_clk = 1'b1;
      #(high_phase(dsp_period_ns));
      dsp_clk = 1'b0;
      #(dsp_period_ns - high_phase(dsp_period_ns));
    end
  end

  initial begin
    #0.37;
    forever begin
      tap_clk = 1'b1;
      #(high_phase(tap_period_ns));
      tap_clk = 1'b0;
      #(tap_period_ns - high_phase(tap_period_ns));
    end
  end

  initial begin
    #0.71;
    forever begin
      reg_clk = 1'b1;
      #(high_phase(reg_period_ns));
      reg_clk = 1'b0;
      #(reg_period_ns - high_phase(reg_period_ns));
    end
  end

  // ==========================================================================
  // Design, with idle inputs
  // ==========================================================================

  // Valids, requests and test controls are low. Everything they qualify is
  // left unknown, so that no control output can depend on it.
  logic                 dsp_rst_n = 1'b0;
  logic                 tap_rst_n = 1'b0;
  logic                 reg_rst_n = 1'b0;

  logic [LANES-1:0]     in_valid = '0;
  logic [6*LANES-1:0]   in_index = 'x;
  logic [48*LANES-1:0]  in_data = 'x;
  logic [LANES-1:0]     out_valid;
  logic [6*LANES-1:0]   out_index;
  logic [64*LANES-1:0]  out_data;

  logic                 tap_wr_valid = 1'b0;
  logic [5:0]           tap_wr_index = 'x;
  logic [2:0]           tap_wr_row = 'x;
  logic [63:0]          tap_wr_data = 'x;
  logic                 tap_wr_ready;
  logic                 tap_swap_valid = 1'b0;
  logic [5:0]           tap_swap_index = 'x;
  logic                 tap_swap_ready;

  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [11:0]          scan_in = 'x;
  logic [11:0]          scan_out;

  logic                 reg_req = 1'b0;
  logic                 reg_write = 1'bx;
  logic [11:0]          reg_addr = 'x;
  logic [31:0]          reg_wdata = 'x;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;

  stallion_eq #(
    .LANES (LANES)
  ) dut (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_rst_n),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_index      (out_index),
    .out_data       (out_data),
    .tap_clk        (tap_clk),
    .tap_rst_n      (tap_rst_n),
    .tap_wr_valid   (tap_wr_valid),
    .tap_wr_index   (tap_wr_index),
    .tap_wr_row     (tap_wr_row),
    .tap_wr_data    (tap_wr_data),
    .tap_wr_ready   (tap_wr_ready),
    .tap_swap_valid (tap_swap_valid),
    .tap_swap_index (tap_swap_index),
    .tap_swap_ready (tap_swap_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================

  // Each output is sampled at the falling edge of its own clock, from the
  // release of the power-up reset on
  logic checking = 1'b0;

  localparam int OUTPUTS = 5;

  function automatic string output_name(input int output_number);
    case (output_number)
      0:       return "out_valid";
      1:       return "tap_wr_ready";
      2:       return "tap_swap_ready";
      3:       return "reg_ack";
      default: return "reg_rdata";
    endcase
  endfunction

  int  dsp_samples = 0;
  int  tap_samples = 0;
  int  reg_samples = 0;
  int  unknown_count [OUTPUTS];
  real first_unknown_ns [OUTPUTS];

  initial begin
    for (int number = 0; number < OUTPUTS; number++) begin
      unknown_count[number] = 0;
    end
  end

  task automatic sample(input int output_number, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ($isunknown(value & mask)) begin
      if (unknown_count[output_number] == 0) begin
        first_unknown_ns[output_number] = $realtime;
        $display("UNKNOWN %s = %b at %0.3f ns", output_name(output_number), value[31:0], $realtime);
      end
      unknown_count[output_number]++;
    end
  endtask

  always @(negedge dsp_clk) begin
    if (checking) begin
      dsp_samples++;
      sample(0, 64'(out_valid), LANES);
    end
  end

  always @(negedge tap_clk) begin
    if (checking) begin
      tap_samples++;
      sample(1, 64'(tap_wr_ready), 1);
      sample(2, 64'(tap_swap_ready), 1);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      sample(3, 64'(reg_ack), 1);
      sample(4, 64'(reg_rdata), 32);
    end
  end

  // Registered outputs must start unknown, or the simulation is not four-state
  initial begin
    int unknown_at_start;
    #0.1;
    unknown_at_start = $isunknown(out_valid) + $isunknown(reg_ack) + $isunknown(reg_rdata);
    $display("START %0d of 3 registered outputs unknown before the first clock edge", unknown_at_start);
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge dsp_clk);
  endtask

  initial begin
    // Power-up: all three resets together from time zero
    #(POWER_UP_NS);
    dsp_rst_n = 1'b1;
    tap_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("PHASE power-up release at %0.3f ns", $realtime);
    idle(idle_cycles);

    // Each reset alone at its minimum length, away from the clock edges
    @(posedge dsp_clk);
    #(dsp_period_ns / 4.0);
    dsp_rst_n = 1'b0;
    repeat (DSP_RESET_CYCLES) @(posedge dsp_clk);
    #(dsp_period_ns / 4.0);
    dsp_rst_n = 1'b1;
    $display("PHASE dsp_rst_n alone released at %0.3f ns", $realtime);
    idle(idle_cycles);

    @(posedge tap_clk);
    #(tap_period_ns / 4.0);
    tap_rst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tap_clk);
    #(tap_period_ns / 4.0);
    tap_rst_n = 1'b1;
    $display("PHASE tap_rst_n alone released at %0.3f ns", $realtime);
    idle(idle_cycles);

    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b1;
    $display("PHASE reg_rst_n alone released at %0.3f ns", $realtime);
    idle(idle_cycles);

    // All three together again at the power-up minimum
    dsp_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(POWER_UP_NS);
    dsp_rst_n = 1'b1;
    tap_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("PHASE all resets released at %0.3f ns", $realtime);
    repeat (final_cycles) @(posedge reg_clk);

    report();
    $finish;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic report();
    int failed;
    failed = 0;
    $display("SAMPLES dsp_clk %0d tap_clk %0d reg_clk %0d", dsp_samples, tap_samples, reg_samples);
    for (int number = 0; number < OUTPUTS; number++) begin
      if (unknown_count[number] != 0) begin
        $display("OUTPUT %-14s unknown in %0d samples, first at %0.3f ns", output_name(number),
                 unknown_count[number], first_unknown_ns[number]);
        failed++;
      end else begin
        $display("OUTPUT %-14s known in every sample", output_name(number));
      end
    end
    if (failed == 0) begin
      $display("RESET UNKNOWN PASS");
    end else begin
      $display("RESET UNKNOWN FAIL: %0d outputs unknown after reset", failed);
    end
  endtask

endmodule

// ----------------------------------------------------------------------------
// stallion_eq_tb.sv
// Self-checking top-level testbench of the equalizer slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module stallion_eq_tb;

  // ==========================================================================
  // Specification values
  // ==========================================================================

  localparam int LANES        = 2;
  localparam int ROWS         = 8;
  localparam int SUBCARRIERS  = 64;

  localparam int SPEC_LATENCY = 7;
  localparam int MAX_LATENCY  = 8;

  localparam int  DSP_RESET_CYCLES = 8;
  localparam int  TAP_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 4;
  localparam real POWER_UP_NS      = 60.0;

  localparam real COUNT_LAG_NS     = 50.0;
  localparam real DSP_TAP_RESET_NS = 32.0;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
  localparam logic [11:0] ADDRESS_CLEAR         = 12'h008;
  localparam logic [11:0] ADDRESS_PARITY_COUNT1 = 12'h010;
  localparam logic [11:0] ADDRESS_SAT_COUNT0    = 12'h014;
  localparam logic [11:0] ADDRESS_SAT_COUNT1    = 12'h018;
  localparam logic [11:0] ADDRESS_SWAP_COUNT    = 12'h01C;
  localparam logic [11:0] ADDRESS_ACTIVE_BANK0  = 12'h020;
  localparam logic [11:0] ADDRESS_ACTIVE_BANK1  = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5345_0100 | LANES;

  localparam int READY_RISE_CYCLES = 5;
  localparam int SWAP_CYCLES       = 24;

  // Bench margins: writes land within a swap's limit, and the flush outlasts
  // the longest scan chain (about 710 flops)
  localparam int ACK_CYCLES        = 8;
  localparam int WRITE_LAND_CYCLES = 16;
  localparam int FLUSH_CYCLES      = 1500;
  localparam int WORKLOAD_CYCLES   = 3000;

  // Event counters
  localparam int PARITY1     = 0;
  localparam int SATURATION0 = 1;
  localparam int SATURATION1 = 2;
  localparam int SWAPS       = 3;

  // Vector outcomes
  localparam int SERVED   = 0;
  localparam int OPTIONAL = 1;
  localparam int DROPPED  = 2;

  localparam int  HISTORY = 1024;
  localparam int  RING    = 64;
  localparam real NEVER   = 1.0e18;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name      = "workload";
  int    error_count    = 0;
  int    max_errors     = 5;
  real   watchdog_ns    = 300000.0;
  bit    checks_off     = 1'b0;
  bit    scan_phase     = 1'b0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  // Own generator, so the stimulus does not depend on the simulator's seed
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'(random_below(1000)) / 1000.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real dsp_period = 0.941;
  real tap_period = 2.0;
  real reg_period = 10.0;

  logic dsp_clk = 1'b0;
  logic tap_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin : dsp_clock
    real high;
    if ($value$plusargs("period_ns=%f", dsp_period)) begin
      $display("BENCH dsp_clk period %0.4f ns", dsp_period);
    end
    high = $floor(dsp_period * 500.0) / 1000.0;
    #(0.1173);
    forever begin
      dsp_clk = 1'b1;
      #(high);
      dsp_clk = 1'b0;
      #(dsp_period - high);
    end
  end

  initial begin : tap_clock
    real high;
    if ($value$plusargs("tap_period_ns=%f", tap_period)) begin
      $display("BENCH tap_clk period %0.4f ns", tap_period);
    end
    high = $floor(tap_period * 500.0) / 1000.0;
    #(0.3719);
    forever begin
      tap_clk = 1'b1;
      #(high);
      tap_clk = 1'b0;
      #(tap_period - high);
    end
  end

  initial begin : reg_clock
    real high;
    if ($value$plusargs("reg_period_ns=%f", reg_period)) begin
      $display("BENCH reg_clk period %0.4f ns", reg_period);
    end
    high = $floor(reg_period * 500.0) / 1000.0;
    #(1.2373);
    forever begin
      reg_clk = 1'b1;
      #(high);
      reg_clk = 1'b0;
      #(reg_period - high);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  dsp_rst_n = 1'b0;
  logic                  tap_rst_n = 1'b0;
  logic                  reg_rst_n = 1'b0;

  logic [LANES-1:0]      in_valid = '0;
  logic [6*LANES-1:0]    in_index = '0;
  logic [48*LANES-1:0]   in_data  = '0;
  logic [LANES-1:0]      out_valid;
  logic [6*LANES-1:0]    out_index;
  logic [64*LANES-1:0]   out_data;

  logic                  tap_wr_valid   = 1'b0;
  logic [5:0]            tap_wr_index   = '0;
  logic [2:0]            tap_wr_row     = '0;
  logic [63:0]           tap_wr_data    = '0;
  logic                  tap_wr_ready;
  logic                  tap_swap_valid = 1'b0;
  logic [5:0]            tap_swap_index = '0;
  logic                  tap_swap_ready;

  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [11:0]           scan_in   = '0;
  logic [11:0]           scan_out;

  logic                  reg_req   = 1'b0;
  logic                  reg_write = 1'b0;
  logic [11:0]           reg_addr  = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;

  stallion_eq dut (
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
  // Input drivers
  // ==========================================================================

  // Sequences set targets, and module processes move the pins. A pin written
  // from a class method wakes none of the design's combinational logic in
  // this simulator, so no sequence writes a pin itself. Resets move at a
  // fraction of their own clock, never on its rising edge.
  bit         dsp_reset_target = 1'b0;
  bit         tap_reset_target = 1'b0;
  bit         reg_reset_target = 1'b0;
  bit         test_mode_target = 1'b0;
  bit         scan_en_target   = 1'b0;

  always @(negedge dsp_clk) begin
    if (dsp_rst_n != dsp_reset_target) begin
      #(0.3 * dsp_period);
      if (!dsp_reset_target && dsp_edge - last_parity_edge < 8) begin
        fail("bench error: parity error too close to dsp_rst_n");
      end
      dsp_rst_n = dsp_reset_target;
    end
  end

  always @(negedge tap_clk) begin
    if (tap_rst_n != tap_reset_target) begin
      #(0.3 * tap_period);
      tap_rst_n = tap_reset_target;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n != reg_reset_target) begin
      #(0.3 * reg_period);
      reg_rst_n = reg_reset_target;

      // Every base follows its count until the release
      if (reg_rst_n) begin
        for (int counter = 0; counter < 4; counter++) begin
          take_base(counter, $realtime, $realtime + 3.0 * reg_period);
        end
      end
    end
  end

  // Test controls change between tap_clk edges
  always @(negedge tap_clk) begin
    #(0.37 * tap_period);
    if (test_mode != test_mode_target || scan_en != scan_en_target) begin
      test_change_time = $realtime;
    end
    test_mode = test_mode_target;
    scan_en = scan_en_target;
  end

  // ==========================================================================
  // Tap store and bank model
  // ==========================================================================

  logic [63:0] matrix_word  [2][SUBCARRIERS][ROWS];
  bit          matrix_known [2][SUBCARRIERS][ROWS];
  bit          active_bank  [SUBCARRIERS];

  // A window is open from swap acceptance to completion, or to the register
  // read that settles a swap cut short by tap_rst_n
  bit  window_open      [SUBCARRIERS];
  bit  window_uncertain [SUBCARRIERS];
  bit  window_old_bank  [SUBCARRIERS];
  int  window_epoch     [SUBCARRIERS];
  int  window_event     [SUBCARRIERS];
  int  switched_epoch   [SUBCARRIERS];
  int  no_flip_epoch    [SUBCARRIERS];
  real bank_change_time [SUBCARRIERS];
  int  epoch_counter = 0;

  typedef struct {
    int  bank;
    int  index;
    int  row;
    real time_ns;
  } recent_write_t;

  recent_write_t recent_writes [$];

  function automatic void init_model();
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < SUBCARRIERS; index++) begin
        for (int row = 0; row < ROWS; row++) begin
          matrix_word[bank][index][row] = '0;
          matrix_known[bank][index][row] = 1'b0;
        end
      end
    end
    for (int index = 0; index < SUBCARRIERS; index++) begin
      active_bank[index] = 1'b0;
      window_open[index] = 1'b0;
      window_uncertain[index] = 1'b0;
      window_old_bank[index] = 1'b0;
      window_epoch[index] = 0;
      window_event[index] = -1;
      switched_epoch[index] = -1;
      no_flip_epoch[index] = -1;
      bank_change_time[index] = 0.0;
    end
  endfunction

  // y_k = sat8((sum_j c_kj * x_j + 8) >>> 4)
  function automatic void apply_rows(input logic [ROWS-1:0][63:0] rows, input logic [47:0] samples,
                                     output logic [63:0] result, output bit saturated);
    result = '0;
    saturated = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      int total;
      int shifted;
      total = 8;
      for (int column = 0; column < 8; column++) begin
        logic signed [7:0] coefficient;
        logic signed [5:0] sample;
        coefficient = rows[row][8*column +: 8];
        sample = samples[6*column +: 6];
        total = total + int'(coefficient) * int'(sample);
      end
      shifted = total >>> 4;
      if (shifted > 127) begin
        shifted = 127;
        saturated = 1'b1;
      end else if (shifted < -128) begin
        shifted = -128;
        saturated = 1'b1;
      end
      result[8*row +: 8] = shifted[7:0];
    end
  endfunction

  function automatic void equalize(input int index, input int bank, input logic [47:0] samples,
                                   output logic [63:0] result, output bit saturated,
                                   output bit known);
    logic [ROWS-1:0][63:0] rows;
    known = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      rows[row] = matrix_word[bank][index][row];
      known = known & matrix_known[bank][index][row];
    end
    apply_rows(rows, samples, result, saturated);
  endfunction

  // dsp_rst_n and tap_rst_n seen together on dsp_clk
  function automatic void clear_banks_model();
    for (int index = 0; index < SUBCARRIERS; index++) begin
      active_bank[index] = 1'b0;
      window_open[index] = 1'b0;
      window_uncertain[index] = 1'b0;
      bank_change_time[index] = $realtime;
    end
  endfunction

  // ==========================================================================
  // Event counts
  // ==========================================================================

  typedef struct {
    real earliest;
    real latest;
    bit  certain;
    bit  dropped;
    int  era;
  } count_event_t;

  count_event_t events [4][$];

  // A base is the count seen at some time between these two
  real          base_from [4];
  real          base_to   [4];

  // Each counter clear starts an era. A read sees the era of 50 ns earlier,
  // because the cleared count reaches reg_clk through the synchronizers.
  real          clear_times [$];

  function automatic int era_at(real at);
    int era = 0;
    for (int position = 0; position < clear_times.size(); position++) begin
      if (clear_times[position] <= at - COUNT_LAG_NS) begin
        era++;
      end
    end
    return era;
  endfunction

  function automatic int log_event(int counter, real earliest, real latest, bit certain);
    count_event_t item;
    item.earliest = earliest;
    item.latest = latest;
    item.certain = certain;
    item.dropped = 1'b0;
    item.era = clear_times.size();
    events[counter].push_back(item);
    return events[counter].size() - 1;
  endfunction

  // Events every read at this time must show
  function automatic int seen_low(int counter, real at);
    int total = 0;
    int era;
    era = era_at(at);
    for (int position = 0; position < events[counter].size(); position++) begin
      if (events[counter][position].era == era && events[counter][position].certain &&
          !events[counter][position].dropped &&
          events[counter][position].latest + COUNT_LAG_NS <= at) begin
        total++;
      end
    end
    return total;
  endfunction

  // Events a read at this time may show
  function automatic int seen_high(int counter, real at);
    int total = 0;
    int era;
    era = era_at(at);
    for (int position = 0; position < events[counter].size(); position++) begin
      if (events[counter][position].era == era && !events[counter][position].dropped &&
          events[counter][position].earliest < at) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic void take_base(int counter, real from_time, real to_time);
    base_from[counter] = from_time;
    base_to[counter] = to_time;
  endfunction

  // Events are logged when they are known, so bounds are counted when judged
  function automatic void count_bounds(input int counter, input real at,
                                       output int low, output int high);
    low = seen_low(counter, at) - seen_high(counter, base_to[counter]);
    if (low < 0) begin
      low = 0;
    end
    high = seen_high(counter, at) - seen_low(counter, base_from[counter]);
  endfunction

  // All three resets seen together on dsp_clk
  function automatic void clear_counts_model();
    clear_times.push_back($realtime);
  endfunction

  // ==========================================================================
  // dsp_clk side
  // ==========================================================================

  typedef struct packed {
    longint                 edge_number;
    logic                   test_mode;
    logic [1:0]             valid;
    logic [1:0]             served;
    logic [1:0][5:0]        index;
    logic [1:0][47:0]       data;
    logic [1:0]             two_candidates;
    logic [1:0]             known;
    logic [1:0][1:0][63:0]  candidate;
    logic [1:0][1:0]        candidate_saturated;
    logic [1:0][31:0]       epoch;
    logic [1:0]             bank;
    logic                   golden;
    logic [1:0]             golden_valid;
    logic [1:0]             golden_saturated;
    logic [1:0][63:0]       golden_data;
  } capture_t;

  typedef struct packed {
    logic [1:0]             valid;
    logic [1:0][5:0]        index;
    logic [1:0][47:0]       data;
    logic                   golden;
    logic [1:0]             golden_valid;
    logic [1:0]             golden_saturated;
    logic [1:0][63:0]       golden_data;
  } stimulus_t;

  longint   dsp_edge      = 0;
  real      dsp_edge_time = 0.0;
  bit       dsp_reset_low [HISTORY];
  capture_t captures      [RING];

  int       latency            = 0;
  longint   first_unanswered   = 0;
  longint   last_parity_edge   = -100;
  longint   vectors_captured   = 0;
  bit       dsp_gate_test_seen = 1'b0;

  logic [1:0]       hold_known = '0;
  logic [1:0][63:0] hold_data  = '0;
  logic [1:0][5:0]  hold_index = '0;

  // Traffic settings
  stimulus_t   dsp_script [$];
  stimulus_t   driven;
  bit          traffic_on             = 1'b0;
  int          traffic_valid_percent  = 100;
  int          traffic_parity_percent = 0;
  int          traffic_extreme_percent = 10;
  int          traffic_focus          = -1;
  int          traffic_focus_percent  = 0;
  int          traffic_even [$];
  int          traffic_odd  [$];

  // Throughput window
  bit     measure_on          = 1'b0;
  longint measure_outputs     = 0;
  longint measure_first_edge  = 0;
  longint measure_last_edge   = 0;

  // Reset overlap seen on dsp_clk
  int dsp_tap_low_run = 0;
  int all_low_run     = 0;

  // Gated row stages of each lane. A stage's content is the result that the
  // vector it holds gives once moved on to the output registers.
  typedef struct packed {
    logic        known;
    logic [63:0] data;
    logic [5:0]  index;
  } stage_content_t;

  typedef struct packed {
    logic        known;
    logic [5:0]  index;
    logic [47:0] samples;
  } stage_samples_t;

  typedef struct packed {
    logic                  known;
    logic [ROWS-1:0][63:0] rows;
  } read_rows_t;

  bit             port_valid    [LANES];
  bit             stage_valid   [LANES][6];
  stage_samples_t stage_samples [LANES][3];
  stage_content_t stage_content [LANES][7];
  read_rows_t     read_rows     [2];
  bit             stage_open_edge     = 1'b0;
  int             held_compares       = 0;
  real            test_change_time    = -1.0;

  function automatic bit dsp_low(longint edge_number);
    if (edge_number < 1) begin
      return 1'b1;
    end
    return dsp_reset_low[int'(edge_number % HISTORY)];
  endfunction

  function automatic bit any_dsp_low(longint first, longint last);
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      if (dsp_low(edge_number)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Outcome of a vector captured at edge c, with the reset pin sampled at
  // every edge. The synchronizer takes two edges in simulation, so a vector
  // is dropped when captured in reset or in the two cycles after it, and a
  // vector in flight is dropped when out_valid must be low by its launch at
  // c+6. The third cycle after release and an in-flight vector launched at
  // the first two edges of a reset may go either way. Test mode bypasses the
  // synchronizer.
  function automatic int vector_fate(longint capture_edge, bit in_test_mode);
    if (in_test_mode) begin
      return any_dsp_low(capture_edge, capture_edge + SPEC_LATENCY - 1) ? DROPPED : SERVED;
    end
    if (any_dsp_low(capture_edge - 2, capture_edge + SPEC_LATENCY - 3)) begin
      return DROPPED;
    end
    if (any_dsp_low(capture_edge - 3, capture_edge + SPEC_LATENCY - 1)) begin
      return OPTIONAL;
    end
    return SERVED;
  endfunction

  function automatic logic [47:0] random_samples();
    logic [47:0] samples;
    bit extreme;
    extreme = chance(traffic_extreme_percent);
    for (int column = 0; column < 8; column++) begin
      if (extreme) begin
        samples[6*column +: 6] = chance(50) ? 6'h1F : 6'h20;
      end else begin
        samples[6*column +: 6] = 6'(random_word());
      end
    end
    return samples;
  endfunction

  function automatic int pick_subcarrier(bit odd);
    int choice;
    if (odd) begin
      if (traffic_focus >= 0 && traffic_focus % 2 == 1 && chance(traffic_focus_percent)) begin
        return traffic_focus;
      end
      choice = traffic_odd[random_below(traffic_odd.size())];
    end else begin
      if (traffic_focus >= 0 && traffic_focus % 2 == 0 && chance(traffic_focus_percent)) begin
        return traffic_focus;
      end
      choice = traffic_even[random_below(traffic_even.size())];
    end
    return choice;
  endfunction

  function automatic stimulus_t random_stimulus();
    stimulus_t stimulus;
    bit even_lane;
    stimulus = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      stimulus.valid[lane] = chance(traffic_valid_percent);
      stimulus.index[lane] = 6'(random_word());
      stimulus.data[lane] = random_samples();
    end
    if (stimulus.valid == 2'b11 && chance(traffic_parity_percent)) begin
      even_lane = chance(50);
      stimulus.index[0] = 6'(pick_subcarrier(even_lane));
      stimulus.index[1] = 6'(pick_subcarrier(even_lane));
    end else begin
      even_lane = chance(50);
      stimulus.index[even_lane] = 6'(pick_subcarrier(1'b0));
      stimulus.index[!even_lane] = 6'(pick_subcarrier(1'b1));
    end
    return stimulus;
  endfunction

  function automatic stimulus_t idle_stimulus();
    stimulus_t stimulus;
    stimulus = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      stimulus.index[lane] = 6'(random_word());
      stimulus.data[lane] = random_samples();
    end
    return stimulus;
  endfunction

  function automatic void drive_inputs();
    // The queue is read and trimmed in separate statements, because a pop
    // folded into a conditional was seen to test the size after popping
    if (dsp_script.size() != 0) begin
      driven = dsp_script[0];
      dsp_script.delete(0);
    end else if (traffic_on) begin
      driven = random_stimulus();
    end else begin
      driven = idle_stimulus();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      in_valid[lane] = driven.valid[lane];
      in_index[6*lane +: 6] = driven.index[lane];
      in_data[48*lane +: 48] = driven.data[lane];
    end
  endfunction

  function automatic void capture_vector();
    capture_t entry;
    bit parity_error;
    bit quiet;
    entry = '0;
    entry.edge_number = dsp_edge;
    entry.test_mode = test_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      entry.valid[lane] = in_valid[lane];
      entry.index[lane] = in_index[6*lane +: 6];
      entry.data[lane] = in_data[48*lane +: 48];
    end

    // Lane steering
    parity_error = entry.valid[0] && entry.valid[1] && entry.index[0][0] == entry.index[1][0];
    entry.served[0] = entry.valid[0];
    entry.served[1] = entry.valid[1] && !parity_error;

    // Candidate results
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry.served[lane]) begin
        int  index;
        bit  known_old;
        bit  known_new;
        logic [63:0] result;
        bit  saturated;
        index = int'(entry.index[lane]);
        vectors_captured++;
        if (window_open[index]) begin
          equalize(index, int'(window_old_bank[index]), entry.data[lane], result, saturated, known_old);
          entry.candidate[lane][0] = result;
          entry.candidate_saturated[lane][0] = saturated;
          equalize(index, int'(!window_old_bank[index]), entry.data[lane], result, saturated, known_new);
          entry.candidate[lane][1] = result;
          entry.candidate_saturated[lane][1] = saturated;
          entry.two_candidates[lane] = 1'b1;
          entry.known[lane] = known_old && known_new;
          entry.epoch[lane] = 32'(window_epoch[index]);
        end else begin
          equalize(index, int'(active_bank[index]), entry.data[lane], result, saturated, known_old);
          entry.candidate[lane][0] = result;
          entry.candidate_saturated[lane][0] = saturated;
          entry.known[lane] = known_old;
          entry.bank[lane] = active_bank[index];
        end
      end
    end

    // Parity error event, counted only when no reset is near
    if (parity_error) begin
      quiet = dsp_rst_n && !any_dsp_low(dsp_edge - 3, dsp_edge);
      void'(log_event(PARITY1, dsp_edge_time, dsp_edge_time, quiet));
      last_parity_edge = dsp_edge;
    end

    // Golden record from the Python model
    if (driven.golden) begin
      entry.golden = 1'b1;
      entry.golden_valid = driven.golden_valid;
      entry.golden_saturated = driven.golden_saturated;
      entry.golden_data = driven.golden_data;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry.served[lane] != driven.golden_valid[lane]) begin
          fail($sformatf("lane %0d steering of the bench model differs from the golden record", lane));
        end else if (entry.served[lane] && !entry.two_candidates[lane] &&
                     (entry.candidate[lane][0] != driven.golden_data[lane] ||
                      entry.candidate_saturated[lane][0] != driven.golden_saturated[lane])) begin
          fail($sformatf("lane %0d bench model gives %016h, golden record %016h", lane,
                         entry.candidate[lane][0], driven.golden_data[lane]));
        end
      end
    end

    if (latency == 0 && first_unanswered == 0 && entry.served != 0) begin
      first_unanswered = dsp_edge;
    end
    captures[int'(dsp_edge % RING)] = entry;
  endfunction

  // ==========================================================================
  // Gated stages
  // ==========================================================================

  function automatic stage_content_t vector_content(longint capture_edge, int lane);
    capture_t       entry;
    stage_content_t content;
    content = '0;
    if (capture_edge < 1) begin
      return content;
    end
    entry = captures[int'(capture_edge % RING)];
    if (entry.edge_number == capture_edge && entry.served[lane] && entry.known[lane] &&
        !entry.two_candidates[lane]) begin
      content.known = 1'b1;
      content.data = entry.candidate[lane][0];
      content.index = entry.index[lane];
    end
    return content;
  endfunction

  function automatic void forget_stages();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 0; stage < 3; stage++) begin
        stage_samples[lane][stage] = '0;
      end
      for (int stage = 0; stage < 7; stage++) begin
        stage_content[lane][stage] = '0;
      end
    end
    read_rows[0] = '0;
    read_rows[1] = '0;
  endfunction

  // Rows of a served vector as its group's macros read them
  function automatic read_rows_t vector_rows(longint capture_edge, int lane);
    capture_t   entry;
    read_rows_t word;
    word = '0;
    if (capture_edge < 1) begin
      return word;
    end
    entry = captures[int'(capture_edge % RING)];
    if (entry.edge_number == capture_edge && entry.served[lane] && !entry.two_candidates[lane]) begin
      word.known = 1'b1;
      for (int row = 0; row < ROWS; row++) begin
        word.rows[row] = matrix_word[entry.bank[lane]][entry.index[lane]][row];
        word.known = word.known & matrix_known[entry.bank[lane]][entry.index[lane]][row];
      end
    end
    return word;
  endfunction

  // E3 loaded without a valid takes the samples held in E2 and the rows that
  // the macros of their group last read
  function automatic stage_content_t unpaired_content(int lane);
    stage_samples_t sample;
    read_rows_t     word;
    stage_content_t content;
    bit             saturated;
    content = '0;
    sample = stage_samples[lane][2];
    word = read_rows[sample.index[0]];
    if (sample.known && word.known) begin
      content.known = 1'b1;
      content.index = sample.index;
      apply_rows(word.rows, sample.samples, content.data, saturated);
    end
    return content;
  endfunction

  // A gated register loads only when the valid of the stage before it is set,
  // or at every edge while scan_en or test_mode holds the gates open. The
  // synchronized reset clears the valids two edges after the pin is sampled
  // low, or at once in test mode.
  function automatic void advance_stages();
    capture_t entry;
    bit       open;
    bit       clearing;
    entry = captures[int'(dsp_edge % RING)];
    open = scan_en || test_mode;
    clearing = test_mode ? dsp_low(dsp_edge) : dsp_low(dsp_edge - 2);
    stage_open_edge = open;

    for (int lane = 0; lane < LANES; lane++) begin
      if (open || (stage_valid[lane][5] && !clearing)) begin
        stage_content[lane][6] = stage_content[lane][5];
      end
      for (int stage = 5; stage >= 4; stage--) begin
        if (open || stage_valid[lane][stage - 1]) begin
          stage_content[lane][stage] = stage_content[lane][stage - 1];
        end
      end
      if (stage_valid[lane][2]) begin
        stage_content[lane][3] = vector_content(dsp_edge - 3, lane);
      end else if (open) begin
        stage_content[lane][3] = unpaired_content(lane);
      end

      // E2, E1 lane copies, E0 port registers
      if (open || stage_valid[lane][1]) begin
        stage_samples[lane][2] = stage_samples[lane][1];
      end
      if (open || port_valid[lane]) begin
        stage_samples[lane][1] = stage_samples[lane][0];
      end
      if (open || entry.valid[lane]) begin
        stage_samples[lane][0].known = 1'b1;
        stage_samples[lane][0].index = entry.index[lane];
        stage_samples[lane][0].samples = entry.data[lane];
      end
    end

    // Macro reads for the vectors at E1
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage_valid[lane][1] && !scan_en) begin
        read_rows[captures[int'((dsp_edge - 2) % RING)].index[lane][0]] = vector_rows(dsp_edge - 2, lane);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 5; stage >= 1; stage--) begin
        stage_valid[lane][stage] = !clearing && stage_valid[lane][stage - 1];
      end
      stage_valid[lane][0] = !clearing && entry.served[lane];
      port_valid[lane] = !clearing && entry.valid[lane];
    end
    if (checks_off) begin
      forget_stages();
    end
  endfunction

  // Outputs with out_valid low show the content of E6
  function automatic void check_held(int lane, logic [63:0] data, logic [5:0] index);
    stage_content_t expected;
    expected = stage_content[lane][6];
    if (!expected.known) begin
      return;
    end
    if (stage_open_edge) begin
      held_compares++;
    end
    if (data != expected.data || index != expected.index) begin
      fail($sformatf("lane %0d with out_valid low shows out_data %016h, out_index %0d, expected %016h, %0d from the vector held in the gated stages",
                     lane, data, index, expected.data, expected.index));
      stage_content[lane][6] = '0;
    end
  endfunction

  function automatic void find_latency(longint edge_number);
    for (longint capture_edge = edge_number - 15; capture_edge <= edge_number; capture_edge++) begin
      capture_t entry;
      if (capture_edge < 1) begin
        continue;
      end
      entry = captures[int'(capture_edge % RING)];
      if (entry.edge_number == capture_edge && entry.served != 0) begin
        latency = int'(edge_number - capture_edge + 1);
        $display("BENCH latency measured: %0d dsp_clk cycles", latency);
        if (latency != SPEC_LATENCY) begin
          fail($sformatf("latency %0d cycles, the specification gives %0d", latency, SPEC_LATENCY));
        end
        return;
      end
    end
    fail("out_valid high without a vector at the inputs");
  endfunction

  function automatic void compare_output(capture_t entry, int lane, logic [63:0] data,
                                         logic [5:0] index);
    int subcarrier;
    bit match_old;
    bit match_new;
    bit certain;
    bit possible;
    subcarrier = int'(entry.index[lane]);
    if (index != entry.index[lane]) begin
      fail($sformatf("lane %0d out_index %0d, expected %0d", lane, index, entry.index[lane]));
    end
    if (!entry.known[lane]) begin
      fail($sformatf("bench error: subcarrier %0d streamed without a known matrix", subcarrier));
      return;
    end
    match_old = data == entry.candidate[lane][0];
    match_new = entry.two_candidates[lane] && data == entry.candidate[lane][1];
    if (!match_old && !match_new) begin
      if (entry.two_candidates[lane]) begin
        fail($sformatf("lane %0d subcarrier %0d captured at edge %0d: out_data %016h, expected %016h (old bank) or %016h (new bank)",
                       lane, subcarrier, entry.edge_number, data, entry.candidate[lane][0],
                       entry.candidate[lane][1]));
      end else begin
        fail($sformatf("lane %0d subcarrier %0d captured at edge %0d: out_data %016h, expected %016h",
                       lane, subcarrier, entry.edge_number, data, entry.candidate[lane][0]));
      end
      return;
    end

    // A swap flips once, and never back
    if (entry.two_candidates[lane]) begin
      int epoch;
      epoch = int'(entry.epoch[lane]);
      if (match_new && !match_old) begin
        if (no_flip_epoch[subcarrier] == epoch) begin
          fail($sformatf("subcarrier %0d read its new matrix, but ACTIVE_BANK showed no flip", subcarrier));
        end
        switched_epoch[subcarrier] = epoch;
      end
      if (match_old && !match_new && switched_epoch[subcarrier] == epoch) begin
        fail($sformatf("subcarrier %0d read its old matrix after its new one", subcarrier));
      end
    end

    if (entry.golden && data != entry.golden_data[lane]) begin
      fail($sformatf("lane %0d out_data %016h, golden record %016h", lane, data, entry.golden_data[lane]));
    end

    // Saturation event of this lane
    if (match_old && match_new) begin
      certain = entry.candidate_saturated[lane][0] && entry.candidate_saturated[lane][1];
      possible = entry.candidate_saturated[lane][0] || entry.candidate_saturated[lane][1];
    end else begin
      certain = match_new ? entry.candidate_saturated[lane][1] : entry.candidate_saturated[lane][0];
      possible = certain;
    end
    if (possible) begin
      void'(log_event(SATURATION0 + lane, dsp_edge_time, dsp_edge_time, certain));
    end
  endfunction

  function automatic void check_lane(int lane, bit test_seen);
    capture_t    entry;
    longint      capture_edge;
    int          expectation;
    bit          valid;
    logic [63:0] data;
    logic [5:0]  index;
    valid = out_valid[lane];
    data = out_data[64*lane +: 64];
    index = out_index[6*lane +: 6];

    expectation = DROPPED;
    if (latency != 0) begin
      capture_edge = dsp_edge - latency + 1;
      if (capture_edge >= 1) begin
        entry = captures[int'(capture_edge % RING)];
        if (entry.edge_number == capture_edge && entry.served[lane]) begin
          expectation = vector_fate(capture_edge, entry.test_mode);
        end
      end
    end

    if (expectation == SERVED && !valid) begin
      fail($sformatf("lane %0d: no output for subcarrier %0d captured at edge %0d", lane,
                     entry.index[lane], capture_edge));
    end else if (expectation == DROPPED && valid) begin
      fail($sformatf("lane %0d: out_valid high with no vector due", lane));
    end

    if (valid) begin
      if (expectation != DROPPED) begin
        compare_output(entry, lane, data, index);
      end
      if (measure_on) begin
        measure_outputs++;
        if (measure_first_edge == 0) begin
          measure_first_edge = dsp_edge;
        end
        measure_last_edge = dsp_edge;
      end
      hold_known[lane] = 1'b1;
      hold_data[lane] = data;
      hold_index[lane] = index;
    end else begin
      check_held(lane, data, index);
    end

    if (!valid && hold_known[lane]) begin
      // Open clock gates in test mode reload the output registers
      if (test_seen) begin
        hold_data[lane] = data;
        hold_index[lane] = index;
      end else if (data != hold_data[lane] || index != hold_index[lane]) begin
        fail($sformatf("lane %0d out_data or out_index changed while out_valid was low", lane));
        hold_data[lane] = data;
        hold_index[lane] = index;
      end
    end
  endfunction

  function automatic void check_outputs();
    bit test_seen;
    test_seen = dsp_gate_test_seen;
    dsp_gate_test_seen = 1'b0;

    // A test control that moved at the clock edge leaves the gates in doubt
    if (test_change_time == dsp_edge_time) begin
      forget_stages();
    end

    // Judge nothing before the reset has reached the pipeline
    if (dsp_edge < 3 || checks_off) begin
      hold_known = '0;
      return;
    end

    if (latency == 0) begin
      if (out_valid != 0) begin
        find_latency(dsp_edge);
      end else if (first_unanswered != 0 && dsp_edge >= first_unanswered + MAX_LATENCY + 4) begin
        capture_t entry;
        entry = captures[int'(first_unanswered % RING)];
        if (vector_fate(first_unanswered, entry.test_mode) == SERVED) begin
          fail($sformatf("no output for the vector captured at edge %0d", first_unanswered));
        end
        first_unanswered = 0;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, test_seen);
    end
  endfunction

  always @(posedge dsp_clk) begin
    dsp_edge = dsp_edge + 1;
    dsp_edge_time = $realtime;
    dsp_reset_low[int'(dsp_edge % HISTORY)] = !dsp_rst_n;
    if (scan_en || test_mode) begin
      dsp_gate_test_seen = 1'b1;
    end

    // Joint resets clear banks and counts, and must overlap for their minimum
    if (!dsp_rst_n && !tap_rst_n) begin
      dsp_tap_low_run++;
      if (dsp_tap_low_run == 4) begin
        clear_banks_model();
      end
    end else begin
      if (dsp_tap_low_run > 0 && dsp_tap_low_run < int'(DSP_TAP_RESET_NS / dsp_period) - 1) begin
        fail("bench error: dsp_rst_n and tap_rst_n overlapped for less than their minimum");
      end
      dsp_tap_low_run = 0;
    end
    if (!dsp_rst_n && !tap_rst_n && !reg_rst_n) begin
      all_low_run++;
      if (all_low_run == 4) begin
        clear_counts_model();
      end
    end else begin
      if (all_low_run > 0 && all_low_run < int'(POWER_UP_NS / dsp_period) - 1) begin
        fail("bench error: the three resets overlapped for less than their minimum");
      end
      all_low_run = 0;
    end

    capture_vector();
    advance_stages();
  end

  always @(negedge dsp_clk) begin
    check_outputs();
    if (scan_en || test_mode) begin
      dsp_gate_test_seen = 1'b1;
    end
    drive_inputs();
  end

  // ==========================================================================
  // tap_clk side
  // ==========================================================================

  localparam int TAP_WRITE      = 0;
  localparam int TAP_SWAP       = 1;
  localparam int TAP_WRITE_SWAP = 2;
  localparam int TAP_ATTEMPT    = 3;
  localparam int TAP_PAUSE      = 4;

  typedef struct packed {
    int          kind;
    logic [5:0]  index;
    logic [2:0]  row;
    logic [63:0] data;
    logic [5:0]  swap_index;
    int          cycles;
  } tap_command_t;

  tap_command_t tap_queue [$];

  longint tap_edge          = 0;
  real    tap_edge_time     = 0.0;
  bit     tap_reset_low [HISTORY];
  bit     tap_test_at   [HISTORY];
  bit     wr_ready_seen     = 1'b0;
  bit     swap_ready_seen   = 1'b0;
  bit     tap_wr_pending    = 1'b0;
  bit     tap_swap_pending  = 1'b0;
  bit     tap_attempt       = 1'b0;
  int     tap_pause         = 0;

  bit     swap_outstanding       = 1'b0;
  int     swap_outstanding_index = 0;
  longint swap_accept_edge       = 0;
  int     swaps_accepted         = 0;
  int     swaps_completed        = 0;
  int     writes_accepted        = 0;

  function automatic bit tap_low(longint edge_number);
    if (edge_number < 1) begin
      return 1'b1;
    end
    return tap_reset_low[int'(edge_number % HISTORY)];
  endfunction

  function automatic void model_write(int index, int row, logic [63:0] data);
    int bank;
    recent_write_t item;
    writes_accepted++;

    // Shifting never writes the store
    if (scan_phase || scan_en) begin
      return;
    end
    if (window_open[index] || window_uncertain[index]) begin
      fail($sformatf("write to subcarrier %0d accepted while its swap is not settled", index));
      return;
    end
    bank = int'(!active_bank[index]);
    matrix_word[bank][index][row] = data;
    matrix_known[bank][index][row] = 1'b1;
    item.bank = bank;
    item.index = index;
    item.row = row;
    item.time_ns = $realtime;
    recent_writes.push_back(item);
  endfunction

  function automatic void open_swap(int index);
    swaps_accepted++;
    if (scan_phase || scan_en) begin
      return;
    end
    if (swap_outstanding) begin
      fail("a second swap was accepted while one was outstanding");
      return;
    end
    if (window_open[index] || window_uncertain[index]) begin
      fail($sformatf("bench error: swap of subcarrier %0d while its last swap is not settled", index));
      return;
    end
    swap_outstanding = 1'b1;
    swap_outstanding_index = index;
    swap_accept_edge = tap_edge;
    window_open[index] = 1'b1;
    window_old_bank[index] = active_bank[index];
    epoch_counter++;
    window_epoch[index] = epoch_counter;
    window_event[index] = log_event(SWAPS, $realtime, NEVER, 1'b0);
  endfunction

  function automatic void complete_swap();
    int index;
    index = swap_outstanding_index;
    active_bank[index] = !window_old_bank[index];
    window_open[index] = 1'b0;
    bank_change_time[index] = tap_edge_time;
    if (window_event[index] >= 0) begin
      events[SWAPS][window_event[index]].certain = 1'b1;
      events[SWAPS][window_event[index]].latest = tap_edge_time;
    end
    swap_outstanding = 1'b0;
    swaps_completed++;
  endfunction

  // Writes still in the pipeline may be lost, and a swap may or may not flip
  function automatic void tap_reset_effects();
    while (recent_writes.size() != 0 &&
           recent_writes[0].time_ns < $realtime - WRITE_LAND_CYCLES * tap_period) begin
      recent_writes.delete(0);
    end
    foreach (recent_writes[position]) begin
      matrix_known[recent_writes[position].bank][recent_writes[position].index][recent_writes[position].row] = 1'b0;
    end
    if (swap_outstanding) begin
      window_uncertain[swap_outstanding_index] = 1'b1;
      swap_outstanding = 1'b0;
    end
  endfunction

  always @(posedge tap_clk) begin
    bit write_done;
    bit swap_done;
    tap_edge = tap_edge + 1;
    tap_edge_time = $realtime;
    tap_reset_low[int'(tap_edge % HISTORY)] = !tap_rst_n;
    tap_test_at[int'(tap_edge % HISTORY)] = test_mode;

    // Transfers, write first
    write_done = tap_wr_valid && wr_ready_seen;
    swap_done = tap_swap_valid && swap_ready_seen;
    if (write_done) begin
      model_write(int'(tap_wr_index), int'(tap_wr_row), tap_wr_data);
      tap_wr_pending = 1'b0;
    end
    if (swap_done) begin
      open_swap(int'(tap_swap_index));
      tap_swap_pending = 1'b0;
    end
    if (tap_attempt) begin
      tap_wr_pending = 1'b0;
      tap_attempt = 1'b0;
    end
    if (!tap_rst_n) begin
      tap_reset_effects();
    end
  end

  function automatic void tap_check();
    bit write_ready;
    bit swap_ready;
    bit in_reset;
    bit released;
    write_ready = tap_wr_ready;
    swap_ready = tap_swap_ready;
    if (tap_edge >= 3 && !checks_off) begin
      in_reset = tap_test_at[int'(tap_edge % HISTORY)] ? tap_low(tap_edge) : tap_low(tap_edge - 2);
      if (in_reset && (write_ready || swap_ready)) begin
        fail("tap ready high while the tap logic is in reset");
      end

      // High at the sixth edge after release at the latest
      released = 1'b1;
      for (longint edge_number = tap_edge - READY_RISE_CYCLES + 1; edge_number <= tap_edge; edge_number++) begin
        released = released && !tap_low(edge_number);
      end
      if (released && !swap_outstanding && !(write_ready && swap_ready)) begin
        fail("tap ready low outside reset and outside a swap");
      end
      if (swap_outstanding) begin
        if (tap_edge == swap_accept_edge) begin
          if (write_ready || swap_ready) begin
            fail("tap ready stayed high after a swap was accepted");
          end
        end else if (write_ready && swap_ready) begin
          complete_swap();
        end else if (write_ready || swap_ready) begin
          fail("tap_wr_ready and tap_swap_ready rose at different edges after a swap");
        end else if (tap_edge - swap_accept_edge > SWAP_CYCLES) begin
          fail($sformatf("swap of subcarrier %0d did not complete", swap_outstanding_index));
          swap_outstanding = 1'b0;
        end
      end
    end
    wr_ready_seen = write_ready;
    swap_ready_seen = swap_ready;
  endfunction

  function automatic void tap_drive();
    if (!tap_wr_pending && !tap_swap_pending) begin
      if (tap_pause > 0) begin
        tap_pause--;
      end else if (tap_queue.size() != 0) begin
        tap_command_t command;
        command = tap_queue[0];
        tap_queue.delete(0);
        if (command.kind == TAP_PAUSE) begin
          tap_pause = command.cycles - 1;
        end else begin
          if (command.kind != TAP_SWAP) begin
            tap_wr_pending = 1'b1;
            tap_wr_index = command.index;
            tap_wr_row = command.row;
            tap_wr_data = command.data;
          end
          if (command.kind == TAP_SWAP || command.kind == TAP_WRITE_SWAP) begin
            tap_swap_pending = 1'b1;
            tap_swap_index = command.swap_index;
          end
          tap_attempt = command.kind == TAP_ATTEMPT;
        end
      end
    end

    // Idle fields carry noise, which the design must ignore
    tap_wr_valid = tap_wr_pending;
    tap_swap_valid = tap_swap_pending;
    if (!tap_wr_pending) begin
      tap_wr_index = 6'(random_word());
      tap_wr_row = 3'(random_word());
      tap_wr_data = {random_word(), random_word()};
    end
    if (!tap_swap_pending) begin
      tap_swap_index = 6'(random_word());
    end
  endfunction

  always @(negedge tap_clk) begin
    tap_check();
    tap_drive();
  end

  // Readies at the first and every later edge in tap reset
  always @(negedge tap_clk) begin
    bit reset_taken;

    // Sampled late in the low phase, after the pin and test_mode have moved,
    // because in test mode the pin reaches the logic without a synchronizer
    #(0.45 * tap_period);
    reset_taken = test_mode ? !tap_rst_n : tap_low(tap_edge - 1);
    if (tap_edge >= 3 && !checks_off && reset_taken && (tap_wr_ready || tap_swap_ready)) begin
      fail($sformatf("tap ready high at tap_clk edge %0d, where the synchronized tap reset is asserted",
                     tap_edge + 1));
    end
  end

  // ==========================================================================
  // reg_clk side
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } reg_command_t;

  reg_command_t reg_queue [$];
  reg_command_t reg_current;

  longint      reg_edge        = 0;
  real         reg_edge_time   = 0.0;
  bit          reg_reset_low [HISTORY];
  bit          reg_test_at   [HISTORY];
  bit          reg_request_at [HISTORY];
  bit          reg_busy        = 1'b0;
  int          reg_wait        = 0;
  bit          reg_ack_before  = 1'b0;
  int          reg_posted      = 0;
  int          reg_finished    = 0;
  logic [31:0] reg_results [256];

  function automatic bit reg_low(longint edge_number);
    if (edge_number < 1) begin
      return 1'b1;
    end
    return reg_reset_low[int'(edge_number % HISTORY)];
  endfunction

  // Counts wrap from 65,535 to 0
  function automatic void check_count(string name, int counter, logic [31:0] data, real at);
    int low;
    int high;
    int offset;
    count_bounds(counter, at, low, high);
    offset = (int'(data[15:0]) - low) & 32'hFFFF;
    if (data[31:16] != 0 || offset > high - low) begin
      fail($sformatf("%s read %0d, expected %0d to %0d modulo 65536", name, data, low, high));
    end
  endfunction

  function automatic void check_active_banks(int half, logic [31:0] data, real at);
    for (int position = 0; position < 32; position++) begin
      int index;
      bit either;
      index = 32 * half + position;
      either = window_open[index] || window_uncertain[index] ||
               bank_change_time[index] > at - COUNT_LAG_NS;
      if (!either && data[position] != active_bank[index]) begin
        fail($sformatf("ACTIVE_BANK bit of subcarrier %0d reads %0d, expected %0d", index,
                       data[position], active_bank[index]));
      end
    end
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] data, real at);
    int low;
    int high;
    case (address)
      ADDRESS_ID: begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID read %08h, expected %08h", data, ID_VALUE));
        end
      end
      ADDRESS_STATUS: begin
        count_bounds(PARITY1, at, low, high);
        if ((data & ~32'h2) != 0 ||
            (!data[1] && (low & 32'hFFFF) != 0 && high - low < 32'h10000 - (low & 32'hFFFF)) ||
            (data[1] && low == high && (low & 32'hFFFF) == 0)) begin
          fail($sformatf("STATUS read %08h, parity errors since the clear %0d to %0d", data, low, high));
        end
      end
      ADDRESS_PARITY_COUNT1: check_count("PARITY_COUNT1", PARITY1, data, at);
      ADDRESS_SAT_COUNT0:    check_count("SAT_COUNT0", SATURATION0, data, at);
      ADDRESS_SAT_COUNT1:    check_count("SAT_COUNT1", SATURATION1, data, at);
      ADDRESS_SWAP_COUNT:    check_count("SWAP_COUNT", SWAPS, data, at);
      ADDRESS_ACTIVE_BANK0:  check_active_banks(0, data, at);
      ADDRESS_ACTIVE_BANK1:  check_active_banks(1, data, at);
      default: begin
        if (data != 0) begin
          fail($sformatf("address %03h read %08h, expected zero", address, data));
        end
      end
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, real at);
    if (address == ADDRESS_STATUS && data[1]) begin
      take_base(PARITY1, at, at);
    end
    if (address == ADDRESS_CLEAR) begin
      if (data[0]) take_base(SATURATION0, at, at);
      if (data[1]) take_base(SATURATION1, at, at);
      if (data[2]) take_base(SWAPS, at, at);
      if (data[3]) take_base(PARITY1, at, at);
    end
  endfunction

  always @(posedge reg_clk) begin
    reg_edge = reg_edge + 1;
    reg_edge_time = $realtime;
    reg_reset_low[int'(reg_edge % HISTORY)] = !reg_rst_n;
    reg_test_at[int'(reg_edge % HISTORY)] = test_mode;
    reg_request_at[int'(reg_edge % HISTORY)] = reg_req;
  end

  always @(negedge reg_clk) begin
    bit acknowledge;
    bit expected;
    bit in_reset;
    bit judge;
    logic [31:0] data;
    acknowledge = reg_ack;
    data = reg_rdata;
    judge = reg_edge >= 3 && !checks_off;
    in_reset = reg_test_at[int'(reg_edge % HISTORY)] ? reg_low(reg_edge) : reg_low(reg_edge - 2);

    // A request is accepted at the first edge that sees it, outside reset
    // and not right after an acknowledge
    if (judge) begin
      expected = reg_request_at[int'(reg_edge % HISTORY)] && !in_reset && !reg_ack_before;
      if (acknowledge != expected) begin
        fail($sformatf("reg_ack %0d, expected %0d (request %0d, in reset %0d, acknowledge before %0d)",
                       acknowledge, expected, reg_request_at[int'(reg_edge % HISTORY)], in_reset,
                       reg_ack_before));
      end
      if ((!acknowledge || (reg_busy && reg_current.write)) && data != 0) begin
        fail($sformatf("reg_rdata %08h outside a read acknowledge", data));
      end
    end
    reg_ack_before = acknowledge;

    // Finish the current access
    if (reg_busy) begin
      if (acknowledge && reg_request_at[int'(reg_edge % HISTORY)]) begin
        if (judge) begin
          if (reg_current.write) begin
            apply_write(reg_current.address, reg_current.data, reg_edge_time);
          end else begin
            check_read(reg_current.address, data, reg_edge_time);
          end
        end
        reg_results[reg_finished % 256] = data;
        reg_finished++;
        reg_busy = 1'b0;
      end else if (!in_reset && judge) begin
        reg_wait++;
        if (reg_wait > ACK_CYCLES) begin
          fail($sformatf("no reg_ack for address %03h", reg_current.address));
          reg_results[reg_finished % 256] = '0;
          reg_finished++;
          reg_busy = 1'b0;
        end
      end
    end

    // Next access, at once when one is queued
    if (!reg_busy && reg_queue.size() != 0) begin
      reg_current = reg_queue[0];
      reg_queue.delete(0);
      reg_busy = 1'b1;
      reg_wait = 0;
      reg_req = 1'b1;
      reg_write = reg_current.write;
      reg_addr = reg_current.address;
      reg_wdata = reg_current.data;
    end else if (!reg_busy) begin
      reg_req = 1'b0;
      reg_write = 1'(random_word());
      reg_addr = 12'(random_word());
      reg_wdata = random_word();
    end
  end

  logic [63:0]  golden_matrix  [0:511];
  logic [247:0] golden_vectors [0:2047];

  // Sequences are class methods, so that Verilator builds each one once
  // instead of inlining it at every call
  class Sequence;

    // ==========================================================================
    // Access tasks
    // ==========================================================================

    static task wait_dsp(int cycles);
      repeat (cycles) @(posedge dsp_clk);
    endtask

    static task wait_tap(int cycles);
      repeat (cycles) @(posedge tap_clk);
    endtask

    static task wait_reg(int cycles);
      repeat (cycles) @(posedge reg_clk);
    endtask

    static function void reg_post(bit write, logic [11:0] address, logic [31:0] data);
      reg_command_t command;
      command.write = write;
      command.address = address;
      command.data = data;
      reg_queue.push_back(command);
      reg_posted++;
    endfunction

    static task reg_wait_all();
      int waited;
      int limit;
      waited = 0;
      limit = 8 * (reg_posted - reg_finished) + 64;
      while (reg_finished < reg_posted) begin
        @(negedge reg_clk);
        waited++;
        if (waited > limit) begin
          fail("register accesses stalled");
          return;
        end
      end
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] value);
      int ticket;
      ticket = reg_posted;
      reg_post(1'b0, address, '0);
      reg_wait_all();
      value = reg_results[ticket % 256];
    endtask

    static task reg_check(logic [11:0] address);
      logic [31:0] value;
      reg_read(address, value);
    endtask

    static task check_all_counts();
      reg_post(1'b0, ADDRESS_STATUS, '0);
      reg_post(1'b0, ADDRESS_PARITY_COUNT1, '0);
      reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
      reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
      reg_post(1'b0, ADDRESS_SWAP_COUNT, '0);
      reg_post(1'b0, ADDRESS_ACTIVE_BANK0, '0);
      reg_post(1'b0, ADDRESS_ACTIVE_BANK1, '0);
      reg_wait_all();
    endtask

    static function void tap_post(int kind, int index, int row, logic [63:0] data,
                                  int swap_index, int cycles);
      tap_command_t command;
      command.kind = kind;
      command.index = 6'(index);
      command.row = 3'(row);
      command.data = data;
      command.swap_index = 6'(swap_index);
      command.cycles = cycles;
      tap_queue.push_back(command);
    endfunction

    static function logic [63:0] random_row(int scale);
      logic [63:0] row;
      for (int column = 0; column < 8; column++) begin
        case (scale)
          0:       row[8*column +: 8] = 8'(random_word());
          1:       row[8*column +: 8] = 8'(random_below(32) - 16);
          default: row[8*column +: 8] = 8'(random_below(8) - 4);
        endcase
      end
      return row;
    endfunction

    static function void post_matrix(int index, int scale);
      for (int row = 0; row < ROWS; row++) begin
        tap_post(TAP_WRITE, index, row, random_row(scale), 0, 0);
      end
    endfunction

    static function void post_constant_matrix(int index, logic [7:0] value);
      for (int row = 0; row < ROWS; row++) begin
        tap_post(TAP_WRITE, index, row, {8{value}}, 0, 0);
      end
    endfunction

    static function void post_swap(int index);
      tap_post(TAP_SWAP, 0, 0, '0, index, 0);
    endfunction

    static function bit tap_quiet();
      return tap_queue.size() == 0 && !tap_wr_pending && !tap_swap_pending && tap_pause == 0 &&
             !swap_outstanding;
    endfunction

    static task wait_tap_idle();
      int waited;
      int limit;
      waited = 0;
      limit = 80 * (tap_queue.size() + 2);
      while (!tap_quiet()) begin
        @(negedge tap_clk);
        waited++;
        if (waited > limit) begin
          fail("tap port stalled");
          tap_queue.delete();
          return;
        end
      end
    endtask

    static task wait_swap_accepted(int count);
      int waited;
      waited = 0;
      while (swaps_accepted < count) begin
        @(negedge tap_clk);
        waited++;
        if (waited > 400) begin
          fail("swap not accepted");
          return;
        end
      end
    endtask

    static task wait_tap_ready();
      int waited;
      waited = 0;
      while (!(tap_wr_ready && tap_swap_ready)) begin
        @(negedge tap_clk);
        waited++;
        if (waited > 3 * READY_RISE_CYCLES) begin
          fail("tap readies did not rise after the reset");
          return;
        end
      end
    endtask

    static task wait_pipeline_empty();
      while (dsp_script.size() != 0) begin
        @(posedge dsp_clk);
      end
      wait_dsp(MAX_LATENCY + 4);
    endtask

    static function void set_traffic(int first, int last);
      traffic_even.delete();
      traffic_odd.delete();
      for (int index = first; index <= last; index++) begin
        if (index % 2 == 0) begin
          traffic_even.push_back(index);
        end else begin
          traffic_odd.push_back(index);
        end
      end
    endfunction

    static task load_subcarriers(int first, int last, int scale);
      for (int index = first; index <= last; index++) begin
        post_matrix(index, scale);
        post_swap(index);
      end
      wait_tap_idle();
    endtask

    // Shadow banks only, with no swap
    static task load_shadows(int first, int last, int scale);
      for (int index = first; index <= last; index++) begin
        post_matrix(index, scale);
      end
      wait_tap_idle();
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    static task set_dsp_reset(bit value);
      dsp_reset_target = value;
      while (dsp_rst_n != value) begin
        @(posedge dsp_clk);
      end
    endtask

    static task set_tap_reset(bit value);
      tap_reset_target = value;
      while (tap_rst_n != value) begin
        @(posedge tap_clk);
      end
    endtask

    static task set_reg_reset(bit value);
      reg_reset_target = value;
      while (reg_rst_n != value) begin
        @(posedge reg_clk);
      end
    endtask

    static task set_test_controls(bit test_value, bit scan_value);
      test_mode_target = test_value;
      scan_en_target = scan_value;
      while (test_mode != test_value || scan_en != scan_value) begin
        @(posedge tap_clk);
      end
    endtask

    // Low at exactly this many edges of its own clock
    static task pulse_dsp_reset(int cycles);
      set_dsp_reset(1'b0);
      wait_dsp(cycles - 1);
      set_dsp_reset(1'b1);
    endtask

    static task pulse_tap_reset(int cycles);
      set_tap_reset(1'b0);
      wait_tap(cycles - 1);
      set_tap_reset(1'b1);
      if (!swap_outstanding && !scan_phase) begin
        wait_tap_ready();
      end
    endtask

    static task pulse_reg_reset(int cycles);
      set_reg_reset(1'b0);
      wait_reg(cycles - 1);
      set_reg_reset(1'b1);
    endtask

    // Asserted together for a time, then released in the given order
    static task pulse_resets(bit do_dsp, bit do_tap, bit do_reg, real together_ns, int order);
      fork
        begin
          if (do_dsp) set_dsp_reset(1'b0);
        end
        begin
          if (do_tap) set_tap_reset(1'b0);
        end
        begin
          if (do_reg) set_reg_reset(1'b0);
        end
      join
      #(together_ns);
      for (int step = 0; step < 3; step++) begin
        case ((order + step) % 3)
          0: if (do_dsp) set_dsp_reset(1'b1);
          1: if (do_tap) set_tap_reset(1'b1);
          default: if (do_reg) set_reg_reset(1'b1);
        endcase
      end
      if (do_tap) begin
        wait_tap_ready();
      end
    endtask

    static task power_up();
      #(POWER_UP_NS + random_fraction(2.0, 12.0));
      fork
        begin
          #(random_fraction(0.0, 8.0));
          set_dsp_reset(1'b1);
        end
        begin
          #(random_fraction(0.0, 8.0));
          set_tap_reset(1'b1);
        end
        begin
          #(random_fraction(0.0, 8.0));
          set_reg_reset(1'b1);
        end
      join
      wait_tap(3);
      wait_tap_ready();
      wait_dsp(4);
    endtask

    // dsp_rst_n stops full-rate traffic with vectors in every stage, and
    // test mode then moves the idle stages' contents out to the pins
    static task cut_and_flush();
      int compares;
      traffic_valid_percent = 100;
      traffic_parity_percent = 0;
      traffic_on = 1'b1;
      wait_dsp(20);
      fork
        pulse_dsp_reset(DSP_RESET_CYCLES);
        begin
          wait_dsp(4);
          @(negedge dsp_clk);
          traffic_on = 1'b0;
        end
      join
      wait_dsp(6);

      compares = held_compares;
      set_test_controls(1'b1, 1'b0);
      wait_dsp(8);
      set_test_controls(1'b0, 1'b0);
      wait_dsp(4);
      $display("BENCH %0d held vectors compared in test mode", held_compares - compares);
      if (held_compares - compares < 6 * LANES) begin
        fail($sformatf("bench error: %0d held vectors compared in test mode, expected %0d",
                       held_compares - compares, 6 * LANES));
      end
    endtask

    // Settles swaps cut short by tap_rst_n from the ACTIVE_BANK registers
    static task resolve_swaps();
      logic [31:0] half [2];
      wait_reg(6);
      reg_read(ADDRESS_ACTIVE_BANK0, half[0]);
      reg_read(ADDRESS_ACTIVE_BANK1, half[1]);
      for (int index = 0; index < SUBCARRIERS; index++) begin
        bit bank;
        if (!window_uncertain[index]) begin
          continue;
        end
        bank = half[index / 32][index % 32];
        if (bank != window_old_bank[index]) begin
          active_bank[index] = bank;
          if (window_event[index] >= 0) begin
            events[SWAPS][window_event[index]].certain = 1'b1;
            events[SWAPS][window_event[index]].latest = $realtime;
          end
          $display("BENCH swap of subcarrier %0d cut by tap_rst_n took place", index);
        end else begin
          no_flip_epoch[index] = window_epoch[index];
          if (switched_epoch[index] == window_epoch[index]) begin
            fail($sformatf("subcarrier %0d read its new matrix, but ACTIVE_BANK shows no flip", index));
          end
          if (window_event[index] >= 0) begin
            events[SWAPS][window_event[index]].dropped = 1'b1;
          end
          $display("BENCH swap of subcarrier %0d cut by tap_rst_n did not take place", index);
        end
        window_open[index] = 1'b0;
        window_uncertain[index] = 1'b0;
        bank_change_time[index] = $realtime;
      end
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    static task test_workload();
      real start_ns;
      real end_ns;
      real ratio;
      power_up();
      for (int index = 0; index < SUBCARRIERS; index++) begin
        post_matrix(index, index % 4 == 0 ? 0 : (index % 4 == 1 ? 2 : 1));
        post_swap(index);
      end
      wait_tap_idle();
      wait_reg(6);
      check_all_counts();

      // Full rate on both lanes
      set_traffic(0, SUBCARRIERS - 1);
      traffic_valid_percent = 100;
      traffic_parity_percent = 0;
      traffic_extreme_percent = 5;
      measure_on = 1'b1;
      @(negedge dsp_clk);
      traffic_on = 1'b1;
      @(posedge dsp_clk);
      start_ns = $realtime;
      fork
        wait_dsp(WORKLOAD_CYCLES - 1);
        begin
          while (traffic_on) begin
            reg_check(ADDRESS_SAT_COUNT0);
            reg_check(ADDRESS_SAT_COUNT1);
            wait_reg(10);
          end
        end
      join_any
      end_ns = $realtime;
      @(negedge dsp_clk);
      traffic_on = 1'b0;
      wait_pipeline_empty();
      measure_on = 1'b0;
      reg_wait_all();

      ratio = real'(measure_outputs) / real'(LANES * (measure_last_edge - measure_first_edge + 1));
      $display("FIGURE vectors_per_lane_clock %0.4f", ratio);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      if (measure_outputs != LANES * WORKLOAD_CYCLES || ratio < 1.0) begin
        fail($sformatf("%0d outputs over %0d cycles for %0d vectors", measure_outputs,
                       measure_last_edge - measure_first_edge + 1, LANES * WORKLOAD_CYCLES));
      end

      wait_reg(6);
      check_all_counts();

      // Idle stages, after the measured window
      cut_and_flush();
      wait_reg(6);
      check_all_counts();
    endtask

    static task test_golden();
      int count;
      logic [31:0] value;
      for (int position = 0; position < 2048; position++) begin
        golden_vectors[position] = '0;
      end
      $readmemh("tests/cases/golden_matrices.hex", golden_matrix);
      $readmemh("tests/cases/golden_vectors.hex", golden_vectors);
      count = int'(golden_vectors[0][127:96]);
      if (count < 1 || count > 2047) begin
        fail("golden vectors missing");
        return;
      end
      $display("BENCH %0d golden records", count);

      power_up();
      for (int index = 0; index < SUBCARRIERS; index++) begin
        for (int row = 0; row < ROWS; row++) begin
          tap_post(TAP_WRITE, index, row, golden_matrix[8 * index + row], 0, 0);
        end
        post_swap(index);
      end
      wait_tap_idle();
      wait_reg(6);
      check_all_counts();

      // One record a cycle, back to back
      for (int position = 1; position <= count; position++) begin
        stimulus_t stimulus;
        logic [247:0] record;
        record = golden_vectors[position];
        for (int lane = 0; lane < LANES; lane++) begin
          stimulus.valid[lane] = record[244 + lane];
          stimulus.index[lane] = record[232 + 6 * lane +: 6];
          stimulus.data[lane] = record[136 + 48 * lane +: 48];
          stimulus.golden_valid[lane] = record[132 + lane];
          stimulus.golden_saturated[lane] = record[128 + lane];
          stimulus.golden_data[lane] = record[64 * lane +: 64];
        end
        stimulus.golden = 1'b1;
        dsp_script.push_back(stimulus);
      end
      wait_pipeline_empty();

      // Counts against both models
      wait_reg(6);
      check_all_counts();
      reg_read(ADDRESS_PARITY_COUNT1, value);
      if (value != golden_vectors[0][95:64]) begin
        fail($sformatf("PARITY_COUNT1 %0d, golden %0d", value, golden_vectors[0][95:64]));
      end
      reg_read(ADDRESS_SAT_COUNT0, value);
      if (value != golden_vectors[0][63:32]) begin
        fail($sformatf("SAT_COUNT0 %0d, golden %0d", value, golden_vectors[0][63:32]));
      end
      reg_read(ADDRESS_SAT_COUNT1, value);
      if (value != golden_vectors[0][31:0]) begin
        fail($sformatf("SAT_COUNT1 %0d, golden %0d", value, golden_vectors[0][31:0]));
      end

      // Idle stages, with random vectors on the golden matrices
      set_traffic(0, SUBCARRIERS - 1);
      cut_and_flush();
      wait_reg(6);
      check_all_counts();
    endtask

    static task swap_count_probe();
      logic [31:0] value;
      wait_reg(6);
      reg_read(ADDRESS_SWAP_COUNT, value);
      if (value != 32'(swaps_completed)) begin
        fail($sformatf("SWAP_COUNT %0d after %0d swaps", value, swaps_completed));
      end
    endtask

    static task test_swap();
      power_up();
      for (int index = 0; index < SUBCARRIERS; index++) begin
        post_matrix(index, index % 2);
        post_swap(index);
      end
      wait_tap_idle();

      set_traffic(0, SUBCARRIERS - 1);
      traffic_valid_percent = 95;
      traffic_focus_percent = 70;
      traffic_on = 1'b1;

      for (int round = 0; round < 96; round++) begin
        int index;
        int other;
        index = random_below(SUBCARRIERS);
        other = (index + 1 + random_below(SUBCARRIERS - 1)) % SUBCARRIERS;
        traffic_focus = index;
        case (round % 4)
          0: begin
            // Swap on the subcarrier in flight
            post_matrix(index, random_below(3));
            post_swap(index);
          end
          1: begin
            // Last row and swap at one edge
            for (int row = 0; row < ROWS - 1; row++) begin
              tap_post(TAP_WRITE, index, row, random_row(1), 0, 0);
            end
            tap_post(TAP_WRITE_SWAP, index, ROWS - 1, random_row(0), index, 0);
          end
          2: begin
            // Write in the first cycle after the swap completes, then swap back
            post_matrix(index, 1);
            post_swap(index);
            tap_post(TAP_WRITE, index, random_below(ROWS), random_row(0), 0, 0);
            tap_post(TAP_WRITE, index, random_below(ROWS), random_row(0), 0, 0);
            post_swap(index);
          end
          default: begin
            // Back-to-back swaps of two subcarriers
            post_matrix(index, 2);
            post_matrix(other, 0);
            post_swap(index);
            post_swap(other);
          end
        endcase
        if (chance(30)) begin
          reg_post(1'b0, chance(50) ? ADDRESS_SWAP_COUNT : ADDRESS_ACTIVE_BANK0 | 12'(4 * random_below(2)), '0);
        end
        wait_tap_idle();
        if (chance(25)) begin
          tap_post(TAP_PAUSE, 0, 0, '0, 0, 1 + random_below(6));
        end

        // Swap count across 127 to 128
        while (swaps_completed >= 124 && swaps_completed <= 130) begin
          reg_wait_all();
          swap_count_probe();
          post_matrix(index, 1);
          post_swap(index);
          wait_tap_idle();
        end
      end
      reg_wait_all();
      if (swaps_completed < 131) begin
        fail("bench error: the swap count did not pass 128");
      end
      traffic_on = 1'b0;
      wait_pipeline_empty();
      wait_reg(6);
      check_all_counts();
    endtask

    // Lane 0 even, lane 1 on the same parity
    static function void post_parity_errors(int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus_t stimulus;
        stimulus = idle_stimulus();
        stimulus.valid = 2'b11;
        stimulus.index[0] = 6'(2 * random_below(4));
        stimulus.index[1] = 6'(2 * random_below(4));
        dsp_script.push_back(stimulus);
      end
    endfunction

    static function void post_saturating_vectors(int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus_t stimulus;
        stimulus = '0;
        stimulus.valid = 2'b11;
        stimulus.index[0] = 6'd2;
        stimulus.index[1] = 6'd3;
        stimulus.data[0] = {8{6'h1F}};
        stimulus.data[1] = {8{6'h20}};
        dsp_script.push_back(stimulus);
      end
    endfunction

    static task test_registers();
      logic [31:0] value;
      logic [11:0] unmapped [$];
      logic [11:0] read_only [$];

      power_up();
      load_subcarriers(0, 1, 1);
      post_constant_matrix(2, 8'h7F);
      post_swap(2);
      post_constant_matrix(3, 8'h80);
      post_swap(3);
      load_subcarriers(4, 7, 0);
      wait_reg(6);

      // Map after power-up, back to back
      reg_post(1'b0, ADDRESS_ID, '0);
      check_all_counts();
      reg_read(ADDRESS_ACTIVE_BANK0, value);
      if (value != 32'hFF) begin
        fail($sformatf("ACTIVE_BANK0 %08h after eight swaps", value));
      end

      // Unmapped and misaligned addresses
      unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h100, 12'h400,
                   12'h404, 12'h408, 12'h41C, 12'h800, 12'h820, 12'hFFC, 12'hFFF, 12'h001,
                   12'h002, 12'h003, 12'h005, 12'h006, 12'h009, 12'h00A, 12'h011, 12'h015,
                   12'h01D, 12'h021, 12'h026};
      foreach (unmapped[position]) begin
        reg_post(1'b0, unmapped[position], '0);
      end
      for (int count = 0; count < 12; count++) begin
        reg_post(1'b0, 12'h028 + 12'(random_below(4000)), '0);
      end
      reg_wait_all();

      // Saturation events on both lanes
      post_saturating_vectors(10);
      wait_pipeline_empty();
      wait_reg(6);
      check_all_counts();

      // Writes that must change nothing
      read_only = '{ADDRESS_ID, ADDRESS_PARITY_COUNT1, ADDRESS_SAT_COUNT0, ADDRESS_SAT_COUNT1,
                    ADDRESS_SWAP_COUNT, ADDRESS_ACTIVE_BANK0, ADDRESS_ACTIVE_BANK1};
      foreach (read_only[position]) begin
        reg_post(1'b1, read_only[position], 32'hFFFF_FFFF);
        reg_post(1'b1, read_only[position], '0);
      end
      foreach (unmapped[position]) begin
        reg_post(1'b1, unmapped[position], 32'hFFFF_FFFF);
      end
      reg_post(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFD);
      reg_post(1'b1, ADDRESS_CLEAR, 32'hFFFF_FFF0);
      reg_post(1'b0, ADDRESS_ID, '0);
      check_all_counts();
      reg_read(ADDRESS_SAT_COUNT0, value);
      if (value != 32'd10) begin
        fail($sformatf("SAT_COUNT0 %0d after ten saturated vectors", value));
      end

      // One parity error, sticky until written
      post_parity_errors(1);
      wait_pipeline_empty();
      wait_reg(6);
      reg_read(ADDRESS_STATUS, value);
      if (value != 32'h2) begin
        fail($sformatf("STATUS %08h after one parity error", value));
      end
      reg_read(ADDRESS_PARITY_COUNT1, value);
      if (value != 32'd1) begin
        fail($sformatf("PARITY_COUNT1 %0d after one parity error", value));
      end
      wait_reg(20);
      reg_post(1'b1, ADDRESS_STATUS, 32'h0);
      reg_post(1'b0, ADDRESS_STATUS, '0);
      reg_post(1'b1, ADDRESS_STATUS, 32'h2);
      reg_post(1'b0, ADDRESS_STATUS, '0);
      reg_post(1'b0, ADDRESS_PARITY_COUNT1, '0);
      reg_wait_all();

      // Two in consecutive cycles
      post_parity_errors(2);
      wait_pipeline_empty();
      wait_reg(6);
      reg_read(ADDRESS_PARITY_COUNT1, value);
      if (value != 32'd2) begin
        fail($sformatf("PARITY_COUNT1 %0d after two parity errors", value));
      end
      check_all_counts();

      // Each clear followed at once by a read
      reg_post(1'b1, ADDRESS_CLEAR, 32'h8);
      reg_post(1'b0, ADDRESS_PARITY_COUNT1, '0);
      reg_post(1'b0, ADDRESS_STATUS, '0);
      reg_post(1'b1, ADDRESS_CLEAR, 32'h1);
      reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
      reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
      reg_post(1'b1, ADDRESS_CLEAR, 32'h2);
      reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
      reg_post(1'b1, ADDRESS_CLEAR, 32'h4);
      reg_post(1'b0, ADDRESS_SWAP_COUNT, '0);
      reg_post(1'b0, ADDRESS_CLEAR, '0);
      reg_wait_all();
      for (int position = 0; position < 4; position++) begin
        reg_read(ADDRESS_PARITY_COUNT1 + 12'(4 * position), value);
        if (value != 0) begin
          fail($sformatf("count at %03h reads %0d after its clear", ADDRESS_PARITY_COUNT1 + 12'(4 * position), value));
        end
      end

      // Clears, reads and events racing under traffic
      load_shadows(0, 7, 1);
      set_traffic(0, 7);
      traffic_valid_percent = 90;
      traffic_parity_percent = 10;
      traffic_extreme_percent = 30;
      traffic_on = 1'b1;
      for (int round = 0; round < 12; round++) begin
        reg_post(1'b1, chance(50) ? ADDRESS_CLEAR : ADDRESS_STATUS, 32'(random_below(16)));
        reg_post(1'b0, ADDRESS_STATUS, '0);
        reg_post(1'b0, ADDRESS_PARITY_COUNT1 + 12'(4 * random_below(4)), '0);
        if (round % 4 == 0) begin
          post_swap(random_below(8));
        end
        reg_wait_all();
        wait_reg(random_below(4));
      end
      wait_tap_idle();
      traffic_on = 1'b0;
      wait_pipeline_empty();
      traffic_parity_percent = 0;
      wait_reg(6);
      check_all_counts();
    endtask

    // Vectors around a dsp_rst_n release, cycle 1 being the first after it
    static task dsp_reset_with_script(bit [5:0] pattern);
      set_dsp_reset(1'b0);
      wait_dsp(DSP_RESET_CYCLES - 1);
      for (int cycle = 0; cycle < 6; cycle++) begin
        stimulus_t stimulus;
        stimulus = idle_stimulus();
        if (pattern[cycle]) begin
          stimulus.valid = 2'b11;
          stimulus.index[0] = 6'(2 * random_below(8));
          stimulus.index[1] = 6'(2 * random_below(8) + 1);
        end
        dsp_script.push_back(stimulus);
      end
      set_dsp_reset(1'b1);
      wait_pipeline_empty();
    endtask

    static task test_reset_alone();
      power_up();
      load_subcarriers(0, 15, 1);
      set_traffic(0, 15);
      traffic_on = 1'b1;
      wait_dsp(50);

      // dsp_rst_n alone at its minimum length, with counts read right after
      // it, and once for 60 cycles with reads and a swap while it is low
      for (int round = 0; round < 6; round++) begin
        wait_dsp(20 + random_below(30));
        reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
        reg_post(1'b0, ADDRESS_SWAP_COUNT, '0);
        if (round == 5) begin
          post_matrix(4, 1);
          wait_tap_idle();
          fork
            pulse_dsp_reset(60);
            begin
              wait_dsp(8);
              post_swap(4);
              reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
              reg_post(1'b0, ADDRESS_PARITY_COUNT1, '0);
              wait_tap_idle();
              reg_post(1'b0, ADDRESS_SWAP_COUNT, '0);
              reg_post(1'b0, ADDRESS_ACTIVE_BANK0, '0);
            end
          join
        end else begin
          pulse_dsp_reset(DSP_RESET_CYCLES);
        end
        reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
        reg_post(1'b0, ADDRESS_ACTIVE_BANK0, '0);
        reg_wait_all();
        wait_tap_idle();
      end
      traffic_on = 1'b0;
      wait_pipeline_empty();

      // First accepted cycle after dsp_rst_n
      dsp_reset_with_script(6'b111001);
      dsp_reset_with_script(6'b011110);
      dsp_reset_with_script(6'b101000);
      cut_and_flush();

      // tap_rst_n alone with bank 1 active, writes held across it
      traffic_on = 1'b1;
      for (int round = 0; round < 3; round++) begin
        int index;
        index = 16 + random_below(16);
        for (int row = 0; row < 24; row++) begin
          tap_post(TAP_WRITE, index, row % ROWS, random_row(1), 0, 0);
        end
        wait_tap(3 + round * 3);
        pulse_tap_reset(TAP_RESET_CYCLES);
        wait_tap_idle();

        // Rows the reset may have dropped are written again
        post_matrix(index, 1);
        post_swap(index);
        wait_tap_idle();
        set_traffic(0, 15);
        traffic_focus = index;
        traffic_focus_percent = 50;
        if (index % 2 == 0) traffic_even.push_back(index);
        else traffic_odd.push_back(index);
        wait_dsp(60);
        wait_reg(6);
        check_all_counts();
      end
      traffic_focus = -1;

      // reg_rst_n alone across accesses at several phases
      for (int round = 0; round < 8; round++) begin
        reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
        wait_reg(round / 4);
        #(2.5 * (round % 4) + random_fraction(0.0, 2.5));
        fork
          pulse_reg_reset(REG_RESET_CYCLES);
          begin
            wait_reg(1);
            reg_post(1'b0, round % 2 == 0 ? ADDRESS_SAT_COUNT1 : ADDRESS_ID, '0);
          end
        join
        reg_wait_all();
        check_all_counts();
      end
      traffic_on = 1'b0;
      wait_pipeline_empty();
      wait_reg(6);
      check_all_counts();
    endtask

    static task test_reset_swap();
      power_up();
      load_subcarriers(0, 15, 1);
      set_traffic(0, 15);
      traffic_focus_percent = 60;
      traffic_on = 1'b1;

      for (int phase = -3; phase < 2 * SWAP_CYCLES; phase++) begin
        int index;
        int accepted;
        index = random_below(16);
        traffic_focus = index;
        post_matrix(index, 0);
        wait_tap_idle();
        wait_tap(WRITE_LAND_CYCLES + 2);

        accepted = swaps_accepted;
        post_swap(index);
        // Negative phases drop the reset around the cycle the swap is offered
        if (phase >= 0) begin
          wait_swap_accepted(accepted + 1);
          wait_tap(phase % SWAP_CYCLES);
        end

        // Phase against dsp_clk moves too
        #(random_fraction(0.0, 2.0));
        pulse_tap_reset(TAP_RESET_CYCLES);
        wait_tap_idle();
        resolve_swaps();

        // The swap machinery works again
        if (phase % 3 == 0) begin
          post_matrix(index, 1);
          post_swap(index);
          wait_tap_idle();
        end
        wait_dsp(20);
      end
      traffic_on = 1'b0;
      wait_pipeline_empty();
      wait_reg(6);
      check_all_counts();
    endtask

    static task test_reset_pairs();
      power_up();
      load_subcarriers(0, 15, 0);
      load_shadows(0, 15, 1);
      set_traffic(0, 15);
      traffic_on = 1'b1;
      wait_dsp(200);
      wait_reg(6);
      check_all_counts();

      // dsp and tap with reg up clear the banks and keep every count
      for (int round = 0; round < 2; round++) begin
        post_matrix(16 + round, 1);
        reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
        fork
          pulse_resets(1'b1, 1'b1, 1'b0, DSP_TAP_RESET_NS + 0.5, round);
          begin
            wait_tap(4);
            reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
            reg_post(1'b0, ADDRESS_STATUS, '0);
            reg_post(1'b0, ADDRESS_ACTIVE_BANK0, '0);
          end
        join
        reg_wait_all();
        wait_tap_idle();
        wait_reg(6);
        check_all_counts();
      end

      // Bank 1 again on half of them, so that later clears show
      for (int index = 0; index < 16; index += 2) begin
        post_swap(index);
      end
      wait_tap_idle();

      // dsp and reg, then tap and reg, banks kept
      for (int round = 0; round < 2; round++) begin
        post_matrix(18 + round, 1);
        reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
        fork
          pulse_resets(round == 0, round == 1, 1'b1, REG_RESET_CYCLES * reg_period + 0.5, 2 * round);
          begin
            wait_reg(2);
            reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
            reg_post(1'b0, ADDRESS_ACTIVE_BANK0, '0);
          end
        join
        reg_wait_all();
        wait_tap_idle();
        wait_reg(6);
        check_all_counts();
      end

      // All three at the power-up length, released in each order
      for (int round = 0; round < 3; round++) begin
        for (int index = 1; index < 16; index += 4) begin
          post_swap(index);
        end
        wait_tap_idle();
        post_matrix(20 + round, 1);
        reg_post(1'b0, ADDRESS_SWAP_COUNT, '0);
        pulse_resets(1'b1, 1'b1, 1'b1, POWER_UP_NS + 0.5, round);
        reg_wait_all();
        wait_tap_idle();
        wait_reg(6);
        check_all_counts();
      end
      traffic_on = 1'b0;
      wait_pipeline_empty();
    endtask

    // Every count through its wrap, two events a cycle. Lane 1 is dropped for
    // parity while lane 0 saturates, then lane 1 saturates alone.
    static task test_counters();
      power_up();
      post_constant_matrix(2, 8'h7F);
      post_swap(2);
      post_constant_matrix(3, 8'h80);
      post_swap(3);
      wait_tap_idle();
      for (int phase = 0; phase < 2; phase++) begin
        for (int cycle = 0; cycle < 65536 + 64; cycle++) begin
          stimulus_t stimulus;
          stimulus = '0;
          if (phase == 0) begin
            stimulus.valid = 2'b11;
            stimulus.index[0] = 6'd2;
            stimulus.index[1] = 6'(2 * random_below(32));
            stimulus.data[0] = {8{6'h1F}};
            stimulus.data[1] = random_samples();
          end else begin
            stimulus.valid = 2'b10;
            stimulus.index[1] = 6'd3;
            stimulus.data[1] = {8{6'h20}};
          end
          dsp_script.push_back(stimulus);
          if (dsp_script.size() > 4096) begin
            while (dsp_script.size() > 1024) begin
              @(posedge dsp_clk);
            end
            if (reg_finished == reg_posted) begin
              check_all_counts();
            end
          end
        end
        wait_pipeline_empty();
        wait_reg(6);
        check_all_counts();
      end
    endtask

    static task test_scan();
      power_up();
      load_subcarriers(0, 7, 0);
      load_shadows(0, 7, 1);
      set_traffic(0, 7);

      // Test mode opens the clock gates and bypasses the reset synchronizers
      set_test_controls(1'b1, 1'b0);
      wait_dsp(4);
      traffic_on = 1'b1;
      wait_dsp(100);
      pulse_dsp_reset(DSP_RESET_CYCLES);
      wait_dsp(30);
      post_matrix(8, 1);
      fork
        pulse_tap_reset(TAP_RESET_CYCLES);
        begin
          wait_tap(2);
          reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
        end
      join
      wait_tap_idle();
      post_matrix(8, 1);
      post_swap(8);
      wait_tap_idle();
      fork
        pulse_reg_reset(REG_RESET_CYCLES);
        begin
          wait_reg(1);
          reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
        end
      join
      reg_wait_all();
      traffic_on = 1'b0;
      wait_pipeline_empty();
      set_test_controls(1'b0, 1'b0);
      wait_dsp(4);
      traffic_on = 1'b1;
      wait_dsp(60);
      traffic_on = 1'b0;
      wait_pipeline_empty();
      reg_wait_all();

      // Shift with writes offered, then flush every chain with zeros. A scan
      // netlist loses its state here, so all three resets follow.
      checks_off = 1'b1;
      scan_phase = 1'b1;
      set_test_controls(1'b1, 1'b0);
      set_test_controls(1'b1, 1'b1);
      for (int index = 0; index < 4; index++) begin
        for (int row = 0; row < ROWS; row++) begin
          tap_post(TAP_ATTEMPT, index, row, random_row(0), 0, 0);
        end
      end
      while (tap_queue.size() != 0 || tap_wr_pending) begin
        @(negedge tap_clk);
      end
      wait_tap(FLUSH_CYCLES);

      // Resets go low while shifting, so the first capture edge resets
      fork
        set_dsp_reset(1'b0);
        set_tap_reset(1'b0);
        set_reg_reset(1'b0);
      join
      set_test_controls(1'b1, 1'b0);
      #(POWER_UP_NS);
      set_test_controls(1'b0, 1'b0);
      #(POWER_UP_NS);
      hold_known = '0;
      checks_off = 1'b0;
      scan_phase = 1'b0;
      fork
        set_dsp_reset(1'b1);
        set_tap_reset(1'b1);
        set_reg_reset(1'b1);
      join
      wait_tap(3);
      wait_tap_ready();
      wait_reg(6);

      // Both banks as they were before the shift
      reg_post(1'b0, ADDRESS_ID, '0);
      check_all_counts();
      traffic_on = 1'b1;
      wait_dsp(200);
      for (int index = 0; index < 4; index++) begin
        post_swap(index);
      end
      wait_tap_idle();
      wait_dsp(200);
      traffic_on = 1'b0;
      wait_pipeline_empty();
      wait_reg(6);
      check_all_counts();
    endtask

  endclass

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int seed;
    init_model();
    for (int counter = 0; counter < 4; counter++) begin
      take_base(counter, 0.0, 0.0);
    end
    for (int position = 0; position < HISTORY; position++) begin
      dsp_reset_low[position] = 1'b1;
      tap_reset_low[position] = 1'b1;
      tap_test_at[position] = 1'b0;
      reg_reset_low[position] = 1'b1;
      reg_test_at[position] = 1'b0;
      reg_request_at[position] = 1'b0;
    end
    for (int position = 0; position < RING; position++) begin
      captures[position] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      port_valid[lane] = 1'b0;
      for (int stage = 0; stage < 6; stage++) begin
        stage_valid[lane][stage] = 1'b0;
      end
    end
    forget_stages();
    driven = '0;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    end
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    $display("BENCH test %s", test_name);

    case (test_name)
      "workload":    Sequence::test_workload();
      "golden":      Sequence::test_golden();
      "swap":        Sequence::test_swap();
      "registers":   Sequence::test_registers();
      "reset_alone": Sequence::test_reset_alone();
      "reset_swap":  Sequence::test_reset_swap();
      "reset_pairs": Sequence::test_reset_pairs();
      "scan":        Sequence::test_scan();
      "counters":    Sequence::test_counters();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    Sequence::reg_wait_all();
    Sequence::wait_tap_idle();
    if (vectors_captured != 0) begin
      if (latency == 0) begin
        fail("vectors were streamed but no output was seen");
      end else begin
        $display("FIGURE latency_cycles %0d", latency);
      end
    end
    $display("BENCH %0d vectors, %0d tap writes, %0d swaps, %0d register accesses",
             vectors_captured, writes_accepted, swaps_completed, reg_finished);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin : watchdog
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
    end
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

endmodule

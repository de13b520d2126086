--- a/tb/stallion_eq_tb.sv
+++ b/tb/stallion_eq_tb.sv
@@ -25,11 +25,13 @@
 
   localparam real COUNT_LAG_NS     = 50.0;
   localparam real BUSY_LAG_NS      = 50.0;
+  localparam real MUTE_LAG_NS      = 50.0;
   localparam real DSP_TAP_RESET_NS = 32.0;
 
   localparam logic [11:0] ADDRESS_ID            = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
   localparam logic [11:0] ADDRESS_CLEAR         = 12'h008;
+  localparam logic [11:0] ADDRESS_CONTROL       = 12'h00C;
   localparam logic [11:0] ADDRESS_PARITY_COUNT1 = 12'h010;
   localparam logic [11:0] ADDRESS_SAT_COUNT0    = 12'h014;
   localparam logic [11:0] ADDRESS_SAT_COUNT1    = 12'h018;
@@ -37,11 +39,13 @@
   localparam logic [11:0] ADDRESS_ACTIVE_BANK0  = 12'h020;
   localparam logic [11:0] ADDRESS_ACTIVE_BANK1  = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h5345_0200 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0300 | LANES;
 
   localparam logic [31:0] STATUS_TAP_BUSY = 32'h1;
   localparam logic [31:0] STATUS_PARITY1  = 32'h2;
 
+  localparam logic [31:0] CONTROL_OUT_MUTE = 32'h1;
+
   localparam int READY_RISE_CYCLES = 5;
   localparam int SWAP_CYCLES       = 24;
 
@@ -72,6 +76,7 @@
   // ==========================================================================
 
   string test_name      = "workload";
+  string then_name      = "";
   int    error_count    = 0;
   int    max_errors     = 5;
   real   watchdog_ns    = 300000.0;
@@ -1010,17 +1015,12 @@
     end
   endfunction
 
-  function automatic void check_lane(int lane, bit test_seen);
-    capture_t    entry;
-    longint      capture_edge;
-    int          expectation;
-    bit          valid;
-    logic [63:0] data;
-    logic [5:0]  index;
-    valid = out_valid[lane];
-    data = out_data[64*lane +: 64];
-    index = out_index[6*lane +: 6];
-
+  // Vector due at the pins of a lane, and its expected outcome
+  function automatic int lane_expectation(input int lane, output capture_t entry,
+                                          output longint capture_edge);
+    int expectation;
+    entry = '0;
+    capture_edge = 0;
     expectation = DROPPED;
     if (latency != 0) begin
       capture_edge = dsp_edge - latency + 1;
@@ -1031,8 +1031,79 @@
         end
       end
     end
+    return expectation;
+  endfunction
+
+  // A muted vector is still loaded into E6 and counts its saturation. One
+  // that dsp_rst_n may have dropped either loads or leaves the outputs held.
+  function automatic bit muted_output(capture_t entry, int lane, logic [63:0] data, logic [5:0] index,
+                                      bit served);
+    bit match_old;
+    bit match_new;
+    if (served) begin
+      compare_output(entry, lane, data, index);
+      muted_compares++;
+      if (data != hold_data[lane] || index != hold_index[lane]) begin
+        muted_moves++;
+      end
+      if (!entry.two_candidates[lane] && entry.candidate_saturated[lane][0]) begin
+        muted_saturations[lane]++;
+      end
+      return 1'b1;
+    end
+    if (index != entry.index[lane] || !entry.known[lane]) begin
+      return 1'b0;
+    end
+    match_old = data == entry.candidate[lane][0];
+    match_new = entry.two_candidates[lane] && data == entry.candidate[lane][1];
+    if ((match_old && entry.candidate_saturated[lane][0]) || (match_new && entry.candidate_saturated[lane][1])) begin
+      void'(log_event(SATURATION0 + lane, dsp_edge_time, dsp_edge_time, 1'b0));
+    end
+    return match_old || match_new;
+  endfunction
+
+  // Both lanes show one mute level at each edge
+  function automatic bit lanes_muted();
+    bit seen_muted;
+    bit seen_unmuted;
+    int lanes_seen;
+    seen_muted = 1'b0;
+    seen_unmuted = 1'b0;
+    lanes_seen = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      capture_t entry;
+      longint   capture_edge;
+      int       expectation;
+      expectation = lane_expectation(lane, entry, capture_edge);
+      if (expectation == SERVED && !out_valid[lane]) begin
+        seen_muted = 1'b1;
+        lanes_seen++;
+      end
+      if (expectation != DROPPED && out_valid[lane]) begin
+        seen_unmuted = 1'b1;
+        lanes_seen++;
+      end
+    end
+    if (lanes_seen == 0) begin
+      return mute_possible();
+    end
+    return judge_mute(seen_muted, seen_unmuted, lanes_seen);
+  endfunction
 
-    if (expectation == SERVED && !valid) begin
+  function automatic void check_lane(int lane, bit test_seen, bit muted);
+    capture_t    entry;
+    longint      capture_edge;
+    int          expectation;
+    bit          valid;
+    bit          loaded;
+    logic [63:0] data;
+    logic [5:0]  index;
+    valid = out_valid[lane];
+    data = out_data[64*lane +: 64];
+    index = out_index[6*lane +: 6];
+    expectation = lane_expectation(lane, entry, capture_edge);
+
+    if (expectation == SERVED && !valid && !muted) begin
       fail($sformatf("lane %0d: no output for subcarrier %0d captured at edge %0d", lane,
                      entry.index[lane], capture_edge));
     end else if (expectation == DROPPED && valid) begin
@@ -1040,6 +1111,7 @@
     end
 
     if (valid) begin
+      valid_outputs++;
       if (expectation != DROPPED) begin
         compare_output(entry, lane, data, index);
       end
@@ -1057,9 +1129,15 @@
       check_held(lane, data, index);
     end
 
+    loaded = 1'b0;
+    if (!valid && muted && expectation != DROPPED) begin
+      loaded = muted_output(entry, lane, data, index, expectation == SERVED);
+    end
+
     if (!valid && hold_known[lane]) begin
-      // Open clock gates in test mode reload the output registers
-      if (test_seen) begin
+      // Open clock gates in test mode, and muted vectors, reload the output
+      // registers
+      if (test_seen || loaded) begin
         hold_data[lane] = data;
         hold_index[lane] = index;
       end else if (data != hold_data[lane] || index != hold_index[lane]) begin
@@ -1068,10 +1146,16 @@
         hold_index[lane] = index;
       end
     end
+    if (loaded) begin
+      hold_known[lane] = 1'b1;
+      hold_data[lane] = data;
+      hold_index[lane] = index;
+    end
   endfunction
 
   function automatic void check_outputs();
     bit test_seen;
+    bit muted;
     test_seen = dsp_gate_test_seen;
     dsp_gate_test_seen = 1'b0;
 
@@ -1092,21 +1176,23 @@
       end else if (first_unanswered != 0 && dsp_edge >= first_unanswered + MAX_LATENCY + 4) begin
         capture_t entry;
         entry = captures[int'(first_unanswered % RING)];
-        if (vector_fate(first_unanswered, entry.test_mode) == SERVED) begin
+        if (vector_fate(first_unanswered, entry.test_mode) == SERVED && !mute_possible()) begin
           fail($sformatf("no output for the vector captured at edge %0d", first_unanswered));
         end
         first_unanswered = 0;
       end
     end
 
+    muted = lanes_muted();
     for (int lane = 0; lane < LANES; lane++) begin
-      check_lane(lane, test_seen);
+      check_lane(lane, test_seen, muted);
     end
   endfunction
 
   always @(posedge dsp_clk) begin
     dsp_edge = dsp_edge + 1;
     dsp_edge_time = $realtime;
+    dsp_edge_times[int'(dsp_edge % HISTORY)] = dsp_edge_time;
     dsp_reset_low[int'(dsp_edge % HISTORY)] = !dsp_rst_n;
     if (scan_en || test_mode) begin
       dsp_gate_test_seen = 1'b1;
@@ -1468,6 +1554,144 @@
   endfunction
 
   // ==========================================================================
+  // Output mute
+  // ==========================================================================
+
+  typedef struct {
+    real    time_ns;
+    int     value;
+    longint dsp_edge_before;
+  } mute_change_t;
+
+  localparam int MUTE_EITHER = 2;
+
+  // OUT_MUTE as held on reg_clk, one entry per change. A scan shift leaves
+  // the bit unknown until reg_rst_n clears it.
+  mute_change_t mute_changes [$] = '{'{0.0, 0, 0}};
+  int           mute_shown       = 0;
+  int           mute_changes_seen = 0;
+  real          mute_lag_min_ns  = NEVER;
+  real          mute_lag_max_ns  = 0.0;
+  int           mute_edges_min   = 1000;
+  int           mute_edges_max   = 0;
+  int           mute_lane_pairs  = 0;
+  longint       valid_outputs    = 0;
+  longint       muted_compares   = 0;
+  longint       muted_moves      = 0;
+  int           muted_saturations [2] = '{0, 0};
+  real          dsp_edge_times [HISTORY];
+
+  function automatic void set_mute(int value, real at);
+    mute_change_t change;
+    if (mute_changes[$].value == value) begin
+      return;
+    end
+    change.time_ns = at;
+    change.value = value;
+    change.dsp_edge_before = dsp_edge;
+    mute_changes.push_back(change);
+  endfunction
+
+  // The register as a read accepted at this edge sees it
+  function automatic int mute_register(real at);
+    for (int position = mute_changes.size() - 1; position > 0; position--) begin
+      if (mute_changes[position].time_ns < at) begin
+        return mute_changes[position].value;
+      end
+    end
+    return mute_changes[0].value;
+  endfunction
+
+  // Changes that out_valid after this dsp_clk edge may show. The bit passes
+  // a two-flop synchronizer into the input of the valid register, so a
+  // change accepted at a reg_clk edge can show no earlier than at the third
+  // dsp_clk edge after it, and must show within 50 ns of running dsp_clk.
+  // The small margin covers a dsp_clk edge that meets the reg_clk edge.
+  function automatic void mute_window(output int first, output int last);
+    real sync_time;
+    real due_time;
+    int  due_edges;
+    sync_time = dsp_edge_times[int'((dsp_edge - 2) % HISTORY)];
+    due_edges = int'($ceil(MUTE_LAG_NS / dsp_period));
+    due_time = dsp_edge > due_edges ? dsp_edge_times[int'((dsp_edge - due_edges) % HISTORY)] : -1.0;
+    first = 0;
+    last = 0;
+    for (int position = 1; position < mute_changes.size(); position++) begin
+      if (mute_changes[position].time_ns <= due_time) begin
+        first = position;
+      end
+      if (mute_changes[position].time_ns <= sync_time + 0.05) begin
+        last = position;
+      end
+    end
+    if (first < mute_shown) begin
+      first = mute_shown;
+    end
+  endfunction
+
+  function automatic bit mute_possible();
+    int first;
+    int last;
+    mute_window(first, last);
+    for (int position = first; position <= last; position++) begin
+      if (mute_changes[position].value != 0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // One mute level for both lanes at each edge, and never back to a level
+  // already left. A served vector with out_valid low where no mute may act
+  // is left to the lane check, which reports it as missing.
+  function automatic bit judge_mute(bit seen_muted, bit seen_unmuted, int lanes_seen);
+    int first;
+    int last;
+    int level;
+    if (seen_muted && seen_unmuted) begin
+      fail("out_valid muted on one lane and not on the other at the same dsp_clk edge");
+      return 1'b1;
+    end
+    level = seen_muted ? 1 : 0;
+    mute_window(first, last);
+    for (int position = first; position <= last; position++) begin
+      if (mute_changes[position].value == level || mute_changes[position].value == MUTE_EITHER) begin
+        if (position > mute_shown) begin
+          note_mute_shown(position, lanes_seen);
+        end
+        mute_shown = position;
+        return seen_muted;
+      end
+    end
+    if (!seen_muted) begin
+      fail($sformatf("out_valid high while OUT_MUTE is 1 from %0.3f ns", mute_changes[first].time_ns));
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void note_mute_shown(int position, int lanes_seen);
+    real lag;
+    int  edges;
+    if (mute_changes[position].value == MUTE_EITHER) begin
+      return;
+    end
+    lag = dsp_edge_time - mute_changes[position].time_ns;
+    edges = int'(dsp_edge - mute_changes[position].dsp_edge_before);
+    mute_changes_seen++;
+    if (lanes_seen == LANES) begin
+      mute_lane_pairs++;
+    end
+    if (lag < mute_lag_min_ns) mute_lag_min_ns = lag;
+    if (lag > mute_lag_max_ns) mute_lag_max_ns = lag;
+    if (edges < mute_edges_min) mute_edges_min = edges;
+    if (edges > mute_edges_max) mute_edges_max = edges;
+  endfunction
+
+  always @(posedge scan_en) begin
+    set_mute(MUTE_EITHER, $realtime);
+  end
+
+  // ==========================================================================
   // reg_clk side
   // ==========================================================================
 
@@ -1500,6 +1724,16 @@
     return reg_reset_low[int'(edge_number % HISTORY)];
   endfunction
 
+  // Writes are taken at the accepting edge itself, ahead of the dsp_clk
+  // edges that may already show them
+  function automatic void follow_control(bit in_reset);
+    if (in_reset) begin
+      set_mute(0, $realtime);
+    end else if (reg_req && reg_write && !reg_ack_before && reg_addr == ADDRESS_CONTROL) begin
+      set_mute(int'(reg_wdata[0]), $realtime);
+    end
+  endfunction
+
   // Counts wrap from 65,535 to 0
   function automatic void check_count(string name, int counter, logic [31:0] data, real at);
     int low;
@@ -1529,6 +1763,7 @@
   function automatic void check_read(logic [11:0] address, logic [31:0] data, real at);
     int low;
     int high;
+    int level;
     case (address)
       ADDRESS_ID: begin
         if (data != ID_VALUE) begin
@@ -1544,6 +1779,12 @@
           fail($sformatf("STATUS read %08h, parity errors since the clear %0d to %0d", data, low, high));
         end
       end
+      ADDRESS_CONTROL: begin
+        level = mute_register(at);
+        if ((data & ~CONTROL_OUT_MUTE) != 0 || (level != MUTE_EITHER && data != 32'(level))) begin
+          fail($sformatf("CONTROL read %08h, expected OUT_MUTE %0d", data, level));
+        end
+      end
       ADDRESS_PARITY_COUNT1: check_count("PARITY_COUNT1", PARITY1, data, at);
       ADDRESS_SAT_COUNT0:    check_count("SAT_COUNT0", SATURATION0, data, at);
       ADDRESS_SAT_COUNT1:    check_count("SAT_COUNT1", SATURATION1, data, at);
@@ -1576,6 +1817,7 @@
     reg_reset_low[int'(reg_edge % HISTORY)] = !reg_rst_n;
     reg_test_at[int'(reg_edge % HISTORY)] = test_mode;
     reg_request_at[int'(reg_edge % HISTORY)] = reg_req;
+    follow_control(reg_test_at[int'(reg_edge % HISTORY)] ? reg_low(reg_edge) : reg_low(reg_edge - 2));
   end
 
   always @(negedge reg_clk) begin
@@ -1942,6 +2184,19 @@
       wait_dsp(4);
     endtask
 
+    // A second sequence in the same run starts from power_up, which expects
+    // all three resets asserted, as at time zero
+    static task restart();
+      traffic_on = 1'b0;
+      wait_dsp(20);
+      fork
+        set_dsp_reset(1'b0);
+        set_tap_reset(1'b0);
+        set_reg_reset(1'b0);
+      join
+      wait_reg(8);
+    endtask
+
     // dsp_rst_n stops full-rate traffic with vectors in every stage, and
     // test mode then moves the idle stages' contents out to the pins
     static task cut_and_flush();
@@ -2268,7 +2523,7 @@
       end
 
       // Unmapped and misaligned addresses
-      unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h100, 12'h400,
+      unmapped = '{12'h40C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h100, 12'h400,
                    12'h404, 12'h408, 12'h41C, 12'h800, 12'h820, 12'hFFC, 12'hFFF, 12'h001,
                    12'h002, 12'h003, 12'h005, 12'h006, 12'h009, 12'h00A, 12'h011, 12'h015,
                    12'h01D, 12'h021, 12'h026};
@@ -3091,12 +3346,539 @@
       require_busy_reads(20, 12, 12);
     endtask
 
+    // ==========================================================================
+    // Output mute
+    // ==========================================================================
+
+    static task expect_control(bit muted);
+      logic [31:0] value;
+      reg_read(ADDRESS_CONTROL, value);
+      if (value != 32'(muted)) begin
+        fail($sformatf("CONTROL %08h, expected OUT_MUTE %0d", value, muted));
+      end
+    endtask
+
+    // Written, then given the 50 ns that the pins may take
+    static task set_out_mute(bit muted);
+      reg_post(1'b1, ADDRESS_CONTROL, 32'(muted));
+      reg_wait_all();
+      #(MUTE_LAG_NS);
+      wait_dsp(2);
+    endtask
+
+    static function void require_valid_outputs(longint since, bit expected, string what);
+      if (expected && valid_outputs == since) begin
+        fail($sformatf("no valid output %s", what));
+      end else if (!expected && valid_outputs != since) begin
+        fail($sformatf("%0d valid outputs %s with OUT_MUTE set", valid_outputs - since, what));
+      end
+    endfunction
+
+    // Muted vectors still reach out_data and out_index
+    static function void require_muted_vectors(longint since, string what);
+      if (muted_compares - since < 100) begin
+        fail($sformatf("%0d muted vectors compared %s, expected at least 100", muted_compares - since, what));
+      end
+    endfunction
+
+    static function void require_mute_changes(int changes, int pairs);
+      $display("BENCH OUT_MUTE changes seen at the pins: %0d (%0d on both lanes at once), first seen %0.1f to %0.1f ns and %0d to %0d dsp_clk edges after the accepting edge",
+               mute_changes_seen, mute_lane_pairs, mute_lag_min_ns, mute_lag_max_ns, mute_edges_min,
+               mute_edges_max);
+      if (mute_changes_seen < changes || mute_lane_pairs < pairs) begin
+        fail("bench error: too few changes of OUT_MUTE seen at the pins");
+      end
+    endfunction
+
+    static task test_mute();
+      logic [11:0] neighbours [$];
+
+      power_up();
+      expect_control(1'b0);
+      load_subcarriers(0, 15, 1);
+      set_traffic(0, 15);
+      traffic_valid_percent = 100;
+      traffic_parity_percent = 0;
+      traffic_extreme_percent = 20;
+      traffic_on = 1'b1;
+      wait_dsp(40);
+
+      // Bit 0 reads back, and the other bits read 0 and ignore writes
+      reg_post(1'b1, ADDRESS_CONTROL, 32'hFFFF_FFFE);
+      expect_control(1'b0);
+      reg_post(1'b1, ADDRESS_CONTROL, 32'hFFFF_FFFF);
+      expect_control(1'b1);
+      reg_post(1'b1, ADDRESS_CONTROL, 32'h0000_0002);
+      expect_control(1'b0);
+      reg_post(1'b1, ADDRESS_CONTROL, 32'h0000_0001);
+      expect_control(1'b1);
+      reg_post(1'b1, ADDRESS_CONTROL, 32'h0000_0000);
+      expect_control(1'b0);
+
+      // Every address one bit away leaves CONTROL as it is, both ways
+      for (int position = 0; position < 12; position++) begin
+        neighbours.push_back(ADDRESS_CONTROL ^ (12'h1 << position));
+      end
+      foreach (neighbours[position]) begin
+        reg_post(1'b1, neighbours[position], 32'hFFFF_FFFF);
+        reg_post(1'b0, neighbours[position], '0);
+      end
+      expect_control(1'b0);
+      set_out_mute(1'b1);
+      foreach (neighbours[position]) begin
+        reg_post(1'b1, neighbours[position], 32'h0);
+        reg_post(1'b0, neighbours[position], '0);
+      end
+      expect_control(1'b1);
+      set_out_mute(1'b0);
+      check_all_counts();
+
+      // Set and cleared at many phases under full-rate traffic on both lanes
+      for (int round = 0; round < 32; round++) begin
+        reg_post(1'b1, ADDRESS_CONTROL, 32'h1);
+        case (round % 4)
+          0: begin
+            // Cleared at the next accepting edge, 20 ns later
+            reg_post(1'b1, ADDRESS_CONTROL, 32'h0);
+            reg_wait_all();
+          end
+          1: begin
+            reg_post(1'b0, ADDRESS_CONTROL, '0);
+            reg_post(1'b1, ADDRESS_CONTROL, 32'h0);
+            reg_wait_all();
+          end
+          2: begin
+            // A second write of 1 changes nothing
+            wait_reg(2 + random_below(3));
+            reg_post(1'b1, ADDRESS_CONTROL, 32'h1);
+            reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
+            reg_post(1'b1, ADDRESS_CONTROL, 32'h0);
+            reg_wait_all();
+          end
+          default: begin
+            wait_reg(10 + random_below(30));
+            reg_post(1'b0, ADDRESS_SAT_COUNT1, '0);
+            reg_post(1'b0, ADDRESS_CONTROL, '0);
+            reg_post(1'b1, ADDRESS_CONTROL, 32'h0);
+            reg_wait_all();
+          end
+        endcase
+        wait_reg(random_below(8));
+        #(random_fraction(0.0, reg_period));
+      end
+      wait_reg(6);
+      expect_control(1'b0);
+      require_mute_changes(68, 68);
+      if (mute_edges_min < 3 || mute_lag_max_ns > MUTE_LAG_NS) begin
+        fail("OUT_MUTE reached the pins outside its bounds");
+      end
+
+      // Written and read while dsp_clk is stopped, seen once it runs
+      for (int round = 0; round < 2; round++) begin
+        stop_dsp_clock();
+        reg_post(1'b1, ADDRESS_CONTROL, 32'(1 - round));
+        expect_control(1 - round);
+        wait_reg(6 + random_below(4));
+        start_dsp_clock();
+        #(MUTE_LAG_NS);
+        wait_dsp(2);
+      end
+      traffic_on = 1'b0;
+      wait_pipeline_empty();
+      wait_reg(6);
+      check_all_counts();
+      require_mute_changes(70, 70);
+    endtask
+
+    // Golden records with the mute over their middle third, then saturation
+    // and parity errors under the mute
+    static task test_mute_outputs();
+      int count;
+      logic [31:0] value;
+      longint since;
+      longint compares;
+      $readmemh("tests/cases/golden_matrices.hex", golden_matrix);
+      $readmemh("tests/cases/golden_vectors.hex", golden_vectors);
+      count = int'(golden_vectors[0][127:96]);
+      if (count < 300 || count > 2047) begin
+        fail("golden vectors missing");
+        return;
+      end
+
+      power_up();
+      for (int index = 0; index < SUBCARRIERS; index++) begin
+        for (int row = 0; row < ROWS; row++) begin
+          tap_post(TAP_WRITE, index, row, golden_matrix[8 * index + row], 0, 0);
+        end
+        post_swap(index);
+      end
+      wait_tap_idle();
+      wait_reg(6);
+      check_all_counts();
+
+      for (int position = 1; position <= count; position++) begin
+        stimulus_t stimulus;
+        logic [247:0] record;
+        record = golden_vectors[position];
+        for (int lane = 0; lane < LANES; lane++) begin
+          stimulus.valid[lane] = record[244 + lane];
+          stimulus.index[lane] = record[232 + 6 * lane +: 6];
+          stimulus.data[lane] = record[136 + 48 * lane +: 48];
+          stimulus.golden_valid[lane] = record[132 + lane];
+          stimulus.golden_saturated[lane] = record[128 + lane];
+          stimulus.golden_data[lane] = record[64 * lane +: 64];
+        end
+        stimulus.golden = 1'b1;
+        dsp_script.push_back(stimulus);
+      end
+      compares = muted_compares;
+      while (dsp_script.size() > 2 * count / 3) begin
+        @(posedge dsp_clk);
+      end
+      reg_post(1'b1, ADDRESS_CONTROL, 32'h1);
+      while (dsp_script.size() > count / 3) begin
+        @(posedge dsp_clk);
+      end
+      reg_post(1'b1, ADDRESS_CONTROL, 32'h0);
+      wait_pipeline_empty();
+      reg_wait_all();
+      $display("BENCH %0d muted vectors in %0d golden records", muted_compares - compares, count);
+      if (muted_compares - compares < count / 3) begin
+        fail("bench error: too few golden records under the mute");
+      end
+
+      // Muted vectors count as the reference model counts every vector
+      wait_reg(6);
+      check_all_counts();
+      reg_read(ADDRESS_PARITY_COUNT1, value);
+      if (value != golden_vectors[0][95:64]) begin
+        fail($sformatf("PARITY_COUNT1 %0d, golden %0d", value, golden_vectors[0][95:64]));
+      end
+      reg_read(ADDRESS_SAT_COUNT0, value);
+      if (value != golden_vectors[0][63:32]) begin
+        fail($sformatf("SAT_COUNT0 %0d, golden %0d", value, golden_vectors[0][63:32]));
+      end
+      reg_read(ADDRESS_SAT_COUNT1, value);
+      if (value != golden_vectors[0][31:0]) begin
+        fail($sformatf("SAT_COUNT1 %0d, golden %0d", value, golden_vectors[0][31:0]));
+      end
+
+      // Clipped vectors on both lanes and lane 1 parity drops, all muted
+      reg_post(1'b1, ADDRESS_CLEAR, 32'hF);
+      set_out_mute(1'b1);
+      since = valid_outputs;
+      compares = muted_compares;
+      post_saturating_vectors(10);
+      for (int cycle = 0; cycle < 3; cycle++) begin
+        stimulus_t stimulus;
+        stimulus = idle_stimulus();
+        stimulus.valid = 2'b11;
+        stimulus.index[0] = 6'd0;
+        stimulus.index[1] = 6'(2 * random_below(32));
+        dsp_script.push_back(stimulus);
+      end
+      wait_pipeline_empty();
+      require_valid_outputs(since, 1'b0, "for clipped vectors");
+      if (muted_compares - compares != 2 * 10 + 3) begin
+        fail($sformatf("bench error: %0d muted vectors compared, expected 23", muted_compares - compares));
+      end
+      wait_reg(6);
+      check_all_counts();
+      expect_control(1'b1);
+      reg_read(ADDRESS_SAT_COUNT0, value);
+      if (value != 32'd10) begin
+        fail($sformatf("SAT_COUNT0 %0d after ten muted clipped vectors", value));
+      end
+      reg_read(ADDRESS_SAT_COUNT1, value);
+      if (value != 32'd10) begin
+        fail($sformatf("SAT_COUNT1 %0d after ten muted clipped vectors", value));
+      end
+      reg_read(ADDRESS_PARITY_COUNT1, value);
+      if (value != 32'd3) begin
+        fail($sformatf("PARITY_COUNT1 %0d after three muted parity errors", value));
+      end
+
+      // Random traffic with drops and clipping, muted and then unmuted
+      set_traffic(0, SUBCARRIERS - 1);
+      traffic_valid_percent = 90;
+      traffic_parity_percent = 15;
+      traffic_extreme_percent = 40;
+      since = valid_outputs;
+      traffic_on = 1'b1;
+      wait_dsp(400);
+      reg_post(1'b0, ADDRESS_SAT_COUNT0, '0);
+      reg_post(1'b0, ADDRESS_PARITY_COUNT1, '0);
+      wait_dsp(200);
+      require_valid_outputs(since, 1'b0, "in random traffic");
+      set_out_mute(1'b0);
+      since = valid_outputs;
+      wait_dsp(300);
+      traffic_on = 1'b0;
+      wait_pipeline_empty();
+      require_valid_outputs(since, 1'b1, "after the mute was cleared");
+      wait_reg(6);
+      check_all_counts();
+      $display("BENCH %0d muted vectors compared, %0d moved the outputs, %0d and %0d clipped",
+               muted_compares, muted_moves, muted_saturations[0], muted_saturations[1]);
+      if (muted_moves < 500 || muted_saturations[0] < 20 || muted_saturations[1] < 20) begin
+        fail("bench error: too few muted vectors");
+      end
+    endtask
+
+    // Software sets the mute, reloads every matrix and clears the mute after
+    // the last swap. reg_rst_n alone then unmutes in the middle of a reload.
+    static task test_mute_reload();
+      longint since;
+      logic [31:0] value;
+      power_up();
+      for (int index = 0; index < SUBCARRIERS; index++) begin
+        post_matrix(index, index % 3);
+        post_swap(index);
+      end
+      wait_tap_idle();
+      set_traffic(0, SUBCARRIERS - 1);
+      traffic_valid_percent = 100;
+      traffic_focus_percent = 50;
+      traffic_on = 1'b1;
+      wait_dsp(100);
+
+      set_out_mute(1'b1);
+      since = valid_outputs;
+      for (int index = 0; index < SUBCARRIERS; index++) begin
+        traffic_focus = index;
+        post_matrix(index, random_below(3));
+        post_swap(index);
+        if (index % 8 == 7) begin
+          reg_post(1'b0, ADDRESS_CONTROL, '0);
+          reg_post(1'b0, ADDRESS_SWAP_COUNT, '0);
+        end
+        wait_tap_idle();
+      end
+      reg_wait_all();
+      require_valid_outputs(since, 1'b0, "during the reload");
+      set_out_mute(1'b0);
+      since = valid_outputs;
+      wait_dsp(200);
+      require_valid_outputs(since, 1'b1, "after the reload");
+      wait_reg(6);
+      check_all_counts();
+
+      // reg_rst_n alone halfway through a reload
+      set_out_mute(1'b1);
+      for (int index = 0; index < 16; index++) begin
+        traffic_focus = index;
+        post_matrix(index, 1);
+        post_swap(index);
+        if (index == 8) begin
+          fork
+            pulse_reg_reset(REG_RESET_CYCLES);
+            read_across_reg_reset(ADDRESS_CONTROL, value);
+          join
+          if (value != 0) begin
+            fail($sformatf("CONTROL %08h as the first read after reg_rst_n, expected 0", value));
+          end
+          #(MUTE_LAG_NS);
+          since = valid_outputs;
+        end
+        wait_tap_idle();
+      end
+      require_valid_outputs(since, 1'b1, "after reg_rst_n in a reload");
+      set_out_mute(1'b1);
+      since = valid_outputs;
+      for (int index = 16; index < SUBCARRIERS; index++) begin
+        traffic_focus = index;
+        post_matrix(index, 1);
+        post_swap(index);
+        wait_tap_idle();
+      end
+      require_valid_outputs(since, 1'b0, "during the rest of the reload");
+      set_out_mute(1'b0);
+      traffic_on = 1'b0;
+      traffic_focus = -1;
+      wait_pipeline_empty();
+      wait_reg(6);
+      check_all_counts();
+      require_mute_changes(6, 6);
+    endtask
+
+    static task test_mute_resets();
+      logic [31:0] value;
+      longint since;
+      longint compares;
+
+      power_up();
+      load_subcarriers(0, 15, 0);
+      load_shadows(0, 15, 1);
+      set_traffic(0, 15);
+      traffic_valid_percent = 100;
+      traffic_on = 1'b1;
+      wait_dsp(50);
+
+      // reg_rst_n alone with the mute set, at its minimum length and longer,
+      // and read in the first cycle that the port accepts
+      for (int round = 0; round < 4; round++) begin
+        set_out_mute(1'b1);
+        fork
+          pulse_reg_reset(REG_RESET_CYCLES + 2 * (round % 2));
+          read_across_reg_reset(ADDRESS_CONTROL, value);
+        join
+        if (value != 0) begin
+          fail($sformatf("CONTROL %08h as the first read after reg_rst_n, expected 0", value));
+        end
+        #(MUTE_LAG_NS);
+        since = valid_outputs;
+        wait_dsp(20);
+        require_valid_outputs(since, 1'b1, "after reg_rst_n");
+      end
+
+      // A write of 1 held through reg_rst_n acts only once accepted
+      fork
+        pulse_reg_reset(REG_RESET_CYCLES);
+        begin
+          while (reg_rst_n) begin
+            @(posedge reg_clk);
+          end
+          wait_reg(2);
+          reg_post(1'b1, ADDRESS_CONTROL, 32'h1);
+        end
+      join
+      reg_wait_all();
+      #(MUTE_LAG_NS);
+      expect_control(1'b1);
+
+      // dsp_rst_n alone keeps the mute, once for 40 cycles with reads in it
+      for (int round = 0; round < 3; round++) begin
+        wait_dsp(20 + random_below(20));
+        if (round == 2) begin
+          fork
+            pulse_dsp_reset(40);
+            begin
+              wait_dsp(4);
+              reg_post(1'b0, ADDRESS_CONTROL, '0);
+            end
+          join
+        end else begin
+          pulse_dsp_reset(DSP_RESET_CYCLES);
+        end
+        reg_post(1'b0, ADDRESS_CONTROL, '0);
+      end
+      since = valid_outputs;
+      compares = muted_compares;
+      wait_dsp(100);
+      require_valid_outputs(since, 1'b0, "after dsp_rst_n");
+      require_muted_vectors(compares, "after dsp_rst_n");
+      expect_control(1'b1);
+
+      // tap_rst_n alone keeps the mute
+      pulse_tap_reset(TAP_RESET_CYCLES);
+      since = valid_outputs;
+      compares = muted_compares;
+      wait_dsp(100);
+      require_valid_outputs(since, 1'b0, "after tap_rst_n");
+      require_muted_vectors(compares, "after tap_rst_n");
+      expect_control(1'b1);
+
+      // dsp_rst_n and tap_rst_n together clear the banks and keep the mute
+      pulse_resets(1'b1, 1'b1, 1'b0, DSP_TAP_RESET_NS + 0.5, 0);
+      since = valid_outputs;
+      compares = muted_compares;
+      wait_dsp(100);
+      require_valid_outputs(since, 1'b0, "after dsp_rst_n and tap_rst_n");
+      require_muted_vectors(compares, "after dsp_rst_n and tap_rst_n");
+      expect_control(1'b1);
+      set_out_mute(1'b0);
+      since = valid_outputs;
+      wait_dsp(20);
+      require_valid_outputs(since, 1'b1, "once the mute was cleared");
+
+      // All three at the power-up length unmute
+      set_out_mute(1'b1);
+      pulse_resets(1'b1, 1'b1, 1'b1, POWER_UP_NS + 0.5, 1);
+      wait_reg(3);
+      expect_control(1'b0);
+      #(MUTE_LAG_NS);
+      since = valid_outputs;
+      wait_dsp(20);
+      require_valid_outputs(since, 1'b1, "after all three resets");
+
+      // Test mode traffic under the mute, then a shift. After scan the
+      // power-up reset leaves the outputs unmuted.
+      set_out_mute(1'b1);
+      set_test_controls(1'b1, 1'b0);
+      since = valid_outputs;
+      wait_dsp(100);
+      require_valid_outputs(since, 1'b0, "in test mode");
+      traffic_on = 1'b0;
+      wait_pipeline_empty();
+      checks_off = 1'b1;
+      scan_phase = 1'b1;
+      set_test_controls(1'b1, 1'b1);
+      wait_tap(FLUSH_CYCLES);
+      fork
+        set_dsp_reset(1'b0);
+        set_tap_reset(1'b0);
+        set_reg_reset(1'b0);
+      join
+      set_test_controls(1'b1, 1'b0);
+      #(POWER_UP_NS);
+      set_test_controls(1'b0, 1'b0);
+      #(POWER_UP_NS);
+      hold_known = '0;
+      checks_off = 1'b0;
+      scan_phase = 1'b0;
+      fork
+        set_dsp_reset(1'b1);
+        set_tap_reset(1'b1);
+        set_reg_reset(1'b1);
+      join
+      wait_tap(3);
+      wait_tap_ready();
+      wait_reg(6);
+      expect_control(1'b0);
+      since = valid_outputs;
+      traffic_on = 1'b1;
+      wait_dsp(100);
+      traffic_on = 1'b0;
+      wait_pipeline_empty();
+      require_valid_outputs(since, 1'b1, "after scan");
+      wait_reg(6);
+      check_all_counts();
+      require_mute_changes(14, 10);
+    endtask
+
   endclass
 
   // ==========================================================================
   // Main sequence
   // ==========================================================================
 
+  // ==========================================================================
+  // Test dispatch
+  // ==========================================================================
+
+  // A run may take a second sequence (+then=NAME) after all three resets,
+  // because the bench's runs are limited to twelve
+  task automatic run_test(string name);
+    case (name)
+      "workload":    Sequence::test_workload();
+      "golden":      Sequence::test_golden();
+      "swap":        Sequence::test_swap();
+      "registers":   Sequence::test_registers();
+      "reset_alone": Sequence::test_reset_alone();
+      "reset_swap":  Sequence::test_reset_swap();
+      "reset_pairs": Sequence::test_reset_pairs();
+      "scan":        Sequence::test_scan();
+      "counters":    Sequence::test_counters();
+      "tap_busy":    Sequence::test_tap_busy();
+      "tap_busy_resets": Sequence::test_tap_busy_resets();
+      "mute":        Sequence::test_mute();
+      "mute_outputs": Sequence::test_mute_outputs();
+      "mute_reload": Sequence::test_mute_reload();
+      "mute_resets": Sequence::test_mute_resets();
+      default:       fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin : main
     int seed;
     init_model();
@@ -3132,20 +3914,14 @@
     end
     $display("BENCH test %s", test_name);
 
-    case (test_name)
-      "workload":    Sequence::test_workload();
-      "golden":      Sequence::test_golden();
-      "swap":        Sequence::test_swap();
-      "registers":   Sequence::test_registers();
-      "reset_alone": Sequence::test_reset_alone();
-      "reset_swap":  Sequence::test_reset_swap();
-      "reset_pairs": Sequence::test_reset_pairs();
-      "scan":        Sequence::test_scan();
-      "counters":    Sequence::test_counters();
-      "tap_busy":    Sequence::test_tap_busy();
-      "tap_busy_resets": Sequence::test_tap_busy_resets();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      Sequence::reg_wait_all();
+      Sequence::wait_tap_idle();
+      Sequence::restart();
+      $display("BENCH then %s", then_name);
+      run_test(then_name);
+    end
 
     Sequence::reg_wait_all();
     Sequence::wait_tap_idle();
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -24,7 +24,8 @@
 # Runs, each with the dsp_clk period appended last
 if [ $# -eq 0 ]; then
   set -- workload golden "swap +seed=1" "swap +seed=2 +tap_period_ns=1.993 +reg_period_ns=10.07" \
-    registers reset_alone reset_swap reset_pairs scan counters tap_busy tap_busy_resets
+    "registers +then=mute" "reset_alone +then=mute_resets" reset_swap reset_pairs scan \
+    "counters +then=mute_outputs" tap_busy "tap_busy_resets +then=mute_reload"
 fi
 
 bench=$(cd "$WORK/obj" && pwd)/Vstallion_eq_tb
--- a/model/stallion_eq_model.py
+++ b/model/stallion_eq_model.py
@@ -31,6 +31,7 @@
 ADDRESS_ID            = 0x000
 ADDRESS_STATUS        = 0x004
 ADDRESS_CLEAR         = 0x008
+ADDRESS_CONTROL       = 0x00C
 ADDRESS_PARITY_COUNT1 = 0x010
 ADDRESS_SAT_COUNT0    = 0x014
 ADDRESS_SAT_COUNT1    = 0x018
@@ -38,10 +39,12 @@
 ADDRESS_ACTIVE_BANK0  = 0x020
 ADDRESS_ACTIVE_BANK1  = 0x024
 
-IDENTIFICATION = 0x5345_0200 | LANES
+IDENTIFICATION = 0x5345_0300 | LANES
 
 STATUS_PARITY1 = 1 << 1
 
+CONTROL_OUT_MUTE = 1 << 0
+
 CLEAR_SAT_COUNT0     = 1 << 0
 CLEAR_SAT_COUNT1     = 1 << 1
 CLEAR_SWAP_COUNT     = 1 << 2
@@ -233,6 +236,7 @@
     def __init__(self):
         self.counts = dict.fromkeys(self.COUNT_NAMES, 0)
         self.bases = dict.fromkeys(self.COUNT_NAMES, 0)
+        self.out_mute = False
 
     def event(self, name):
         self.counts[name] = (self.counts[name] + 1) & COUNT_MASK
@@ -247,6 +251,7 @@
         """reg_rst_n: every base follows its count, so every count reads 0."""
         for name in self.COUNT_NAMES:
             self.clear(name)
+        self.out_mute = False
 
     def reset_counters(self):
         """All three resets asserted together."""
@@ -258,6 +263,8 @@
             return IDENTIFICATION
         if address == ADDRESS_STATUS:
             return STATUS_PARITY1 if self.relative("parity1") != 0 else 0
+        if address == ADDRESS_CONTROL:
+            return CONTROL_OUT_MUTE if self.out_mute else 0
         if address == ADDRESS_PARITY_COUNT1:
             return self.relative("parity1")
         if address == ADDRESS_SAT_COUNT0:
@@ -276,6 +283,8 @@
         """Read-only and unmapped addresses ignore writes."""
         if address == ADDRESS_STATUS and data & STATUS_PARITY1:
             self.clear("parity1")
+        if address == ADDRESS_CONTROL:
+            self.out_mute = bool(data & CONTROL_OUT_MUTE)
         if address == ADDRESS_CLEAR:
             if data & CLEAR_SAT_COUNT0:
                 self.clear("saturation0")
@@ -306,7 +315,11 @@
         self.registers.event("swap")
 
     def cycle(self, valid, index, data):
-        """Outputs of one input cycle: per lane (valid, index, data, saturated)."""
+        """Outputs of one input cycle: per lane (valid, index, data, saturated).
+
+        OUT_MUTE clears the valid alone. A muted vector keeps its index and
+        data and still counts its saturation.
+        """
         served, parity_error = steer(valid, index)
         if parity_error:
             self.registers.event("parity1")
@@ -322,7 +335,7 @@
             outputs, saturated = equalize(matrix, unpack_samples(data[lane]))
             if saturated:
                 self.registers.event(f"saturation{lane}")
-            results.append((True, index[lane], pack_outputs(outputs), saturated))
+            results.append((not self.registers.out_mute, index[lane], pack_outputs(outputs), saturated))
         return results
 
     def read_register(self, address):
--- a/design.json
+++ b/design.json
@@ -69,14 +69,14 @@
       "+test=golden",
       "+test=swap +seed=1",
       "+test=swap +seed=2 +tap_period_ns=1.993 +reg_period_ns=10.07",
-      "+test=registers",
-      "+test=reset_alone",
+      "+test=registers +then=mute",
+      "+test=reset_alone +then=mute_resets",
       "+test=reset_swap",
       "+test=reset_pairs",
       "+test=scan",
-      "+test=counters",
+      "+test=counters +then=mute_outputs",
       "+test=tap_busy",
-      "+test=tap_busy_resets"
+      "+test=tap_busy_resets +then=mute_reload"
     ]
   },
   "spec": "doc/spec.rst",

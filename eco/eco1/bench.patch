--- a/tb/stallion_eq_tb.sv
+++ b/tb/stallion_eq_tb.sv
@@ -24,6 +24,7 @@
   localparam real POWER_UP_NS      = 60.0;
 
   localparam real COUNT_LAG_NS     = 50.0;
+  localparam real BUSY_LAG_NS      = 50.0;
   localparam real DSP_TAP_RESET_NS = 32.0;
 
   localparam logic [11:0] ADDRESS_ID            = 12'h000;
@@ -36,7 +37,10 @@
   localparam logic [11:0] ADDRESS_ACTIVE_BANK0  = 12'h020;
   localparam logic [11:0] ADDRESS_ACTIVE_BANK1  = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h5345_0100 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0200 | LANES;
+
+  localparam logic [31:0] STATUS_TAP_BUSY = 32'h1;
+  localparam logic [31:0] STATUS_PARITY1  = 32'h2;
 
   localparam int READY_RISE_CYCLES = 5;
   localparam int SWAP_CYCLES       = 24;
@@ -117,6 +121,9 @@
   logic tap_clk = 1'b0;
   logic reg_clk = 1'b0;
 
+  // dsp_clk can be held low between cycles to stall the swap receiver
+  bit dsp_clock_on = 1'b1;
+
   initial begin : dsp_clock
     real high;
     if ($value$plusargs("period_ns=%f", dsp_period)) begin
@@ -125,6 +132,9 @@
     high = $floor(dsp_period * 500.0) / 1000.0;
     #(0.1173);
     forever begin
+      if (!dsp_clock_on) begin
+        wait (dsp_clock_on);
+      end
       dsp_clk = 1'b1;
       #(high);
       dsp_clk = 1'b0;
@@ -1173,6 +1183,7 @@
   bit     swap_outstanding       = 1'b0;
   int     swap_outstanding_index = 0;
   longint swap_accept_edge       = 0;
+  longint swap_deadline_edge     = 0;
   int     swaps_accepted         = 0;
   int     swaps_completed        = 0;
   int     writes_accepted        = 0;
@@ -1223,6 +1234,7 @@
     swap_outstanding = 1'b1;
     swap_outstanding_index = index;
     swap_accept_edge = tap_edge;
+    swap_deadline_edge = tap_edge + SWAP_CYCLES;
     window_open[index] = 1'b1;
     window_old_bank[index] = active_bank[index];
     epoch_counter++;
@@ -1294,6 +1306,11 @@
     bit released;
     write_ready = tap_wr_ready;
     swap_ready = tap_swap_ready;
+
+    // The completion limit counts from when dsp_clk runs again
+    if (!dsp_clock_on) begin
+      swap_deadline_edge = tap_edge + SWAP_CYCLES;
+    end
     if (tap_edge >= 3 && !checks_off) begin
       in_reset = tap_test_at[int'(tap_edge % HISTORY)] ? tap_low(tap_edge) : tap_low(tap_edge - 2);
       if (in_reset && (write_ready || swap_ready)) begin
@@ -1317,7 +1334,7 @@
           complete_swap();
         end else if (write_ready || swap_ready) begin
           fail("tap_wr_ready and tap_swap_ready rose at different edges after a swap");
-        end else if (tap_edge - swap_accept_edge > SWAP_CYCLES) begin
+        end else if (tap_edge > swap_deadline_edge) begin
           fail($sformatf("swap of subcarrier %0d did not complete", swap_outstanding_index));
           swap_outstanding = 1'b0;
         end
@@ -1386,6 +1403,71 @@
   end
 
   // ==========================================================================
+  // Tap port status
+  // ==========================================================================
+
+  typedef struct {
+    real time_ns;
+    bit  busy;
+  } busy_change_t;
+
+  busy_change_t busy_changes [$];
+  int           busy_reads [3];
+
+  localparam int BUSY_IDLE   = 0;
+  localparam int BUSY_SET    = 1;
+  localparam int BUSY_EITHER = 2;
+
+  // The readies as driven at the port, with the time of every change
+  always @(tap_wr_ready or tap_swap_ready) begin
+    busy_change_t change;
+    change.time_ns = $realtime;
+    change.busy = !tap_wr_ready && !tap_swap_ready;
+    busy_changes.push_back(change);
+    if (busy_changes.size() > 256) begin
+      busy_changes.delete(0);
+    end
+  end
+
+  // Values that a read accepted at this time may show. The readies are
+  // judged over a window from 50 ns before the accepting edge, the
+  // interface's bound, to two reg_clk periods before it, because the bit
+  // passes a two-flop synchronizer and the read data is taken at the edge.
+  // The small margin covers a ready change at a reg_clk edge.
+  function automatic void busy_bounds(input real at, output bit may_idle, output bit may_busy);
+    real first;
+    real last;
+    bit  level;
+    first = at - BUSY_LAG_NS;
+    last = at - 2.0 * reg_period + 0.05;
+    level = 1'b1;
+    may_idle = 1'b0;
+    may_busy = 1'b0;
+    foreach (busy_changes[position]) begin
+      if (busy_changes[position].time_ns <= first) begin
+        level = busy_changes[position].busy;
+      end else if (busy_changes[position].time_ns <= last) begin
+        if (busy_changes[position].busy) may_busy = 1'b1;
+        else may_idle = 1'b1;
+      end
+    end
+    if (level) may_busy = 1'b1;
+    else may_idle = 1'b1;
+  endfunction
+
+  function automatic void check_busy(bit busy, real at);
+    bit may_idle;
+    bit may_busy;
+    busy_bounds(at, may_idle, may_busy);
+    busy_reads[may_idle && may_busy ? BUSY_EITHER : (may_busy ? BUSY_SET : BUSY_IDLE)]++;
+    if (busy && !may_busy) begin
+      fail("STATUS bit 0 (TAP_BUSY) reads 1, expected 0 from the tap readies");
+    end else if (!busy && !may_idle) begin
+      fail("STATUS bit 0 (TAP_BUSY) reads 0, expected 1 from the tap readies");
+    end
+  endfunction
+
+  // ==========================================================================
   // reg_clk side
   // ==========================================================================
 
@@ -1409,6 +1491,7 @@
   int          reg_posted      = 0;
   int          reg_finished    = 0;
   logic [31:0] reg_results [256];
+  real         reg_accepted_at [256];
 
   function automatic bit reg_low(longint edge_number);
     if (edge_number < 1) begin
@@ -1454,7 +1537,8 @@
       end
       ADDRESS_STATUS: begin
         count_bounds(PARITY1, at, low, high);
-        if ((data & ~32'h2) != 0 ||
+        check_busy(data[0], at);
+        if ((data & ~(STATUS_TAP_BUSY | STATUS_PARITY1)) != 0 ||
             (!data[1] && (low & 32'hFFFF) != 0 && high - low < 32'h10000 - (low & 32'hFFFF)) ||
             (data[1] && low == high && (low & 32'hFFFF) == 0)) begin
           fail($sformatf("STATUS read %08h, parity errors since the clear %0d to %0d", data, low, high));
@@ -1475,7 +1559,7 @@
   endfunction
 
   function automatic void apply_write(logic [11:0] address, logic [31:0] data, real at);
-    if (address == ADDRESS_STATUS && data[1]) begin
+    if (address == ADDRESS_STATUS && (data & STATUS_PARITY1) != 0) begin
       take_base(PARITY1, at, at);
     end
     if (address == ADDRESS_CLEAR) begin
@@ -1531,6 +1615,7 @@
           end
         end
         reg_results[reg_finished % 256] = data;
+        reg_accepted_at[reg_finished % 256] = reg_edge_time;
         reg_finished++;
         reg_busy = 1'b0;
       end else if (!in_reset && judge) begin
@@ -2658,6 +2743,354 @@
       check_all_counts();
     endtask
 
+    // ==========================================================================
+    // Tap port status
+    // ==========================================================================
+
+    // A sequence that expects one value must read outside every window
+    static function void require_settled(string what);
+      bit may_idle;
+      bit may_busy;
+      busy_bounds(reg_accepted_at[(reg_finished - 1) % 256], may_idle, may_busy);
+      if (may_idle && may_busy) begin
+        fail($sformatf("bench error: %s read within 50 ns of a change of the tap readies", what));
+      end
+    endfunction
+
+    static task expect_busy(bit busy);
+      logic [31:0] value;
+      reg_read(ADDRESS_STATUS, value);
+      require_settled("STATUS");
+      if (value[0] != busy) begin
+        fail($sformatf("STATUS %08h, expected TAP_BUSY %0d", value, busy));
+      end
+    endtask
+
+    static task expect_status(logic [31:0] expected);
+      logic [31:0] value;
+      reg_read(ADDRESS_STATUS, value);
+      require_settled("STATUS");
+      if (value != expected) begin
+        fail($sformatf("STATUS %08h, expected %08h", value, expected));
+      end
+    endtask
+
+    // Posted once the reset has reached the register file, so that the
+    // request is held to the first edge that accepts it after the release
+    static task read_across_reg_reset(input logic [11:0] address, output logic [31:0] value);
+      while (reg_rst_n) begin
+        @(posedge reg_clk);
+      end
+      wait_reg(2);
+      reg_read(address, value);
+    endtask
+
+    // Held low after a falling edge, so the receiver sees no edge at all
+    static task stop_dsp_clock();
+      @(negedge dsp_clk);
+      dsp_clock_on = 1'b0;
+      $display("BENCH dsp_clk stopped at %0.3f ns", $realtime);
+    endtask
+
+    static task start_dsp_clock();
+      #(random_fraction(0.1, 1.9));
+      dsp_clock_on = 1'b1;
+      $display("BENCH dsp_clk restarted at %0.3f ns", $realtime);
+      @(posedge dsp_clk);
+    endtask
+
+    static function void require_busy_reads(int idle, int busy, int either);
+      $display("BENCH TAP_BUSY reads: %0d exactly 0, %0d exactly 1, %0d either",
+               busy_reads[BUSY_IDLE], busy_reads[BUSY_SET], busy_reads[BUSY_EITHER]);
+      if (busy_reads[BUSY_IDLE] < idle || busy_reads[BUSY_SET] < busy ||
+          busy_reads[BUSY_EITHER] < either) begin
+        fail("bench error: too few TAP_BUSY reads of some kind");
+      end
+    endfunction
+
+    static task test_tap_busy();
+      logic [31:0] value;
+      int index;
+      int accepted;
+
+      power_up();
+      reg_read(ADDRESS_ID, value);
+      load_subcarriers(0, 15, 1);
+      wait_reg(6);
+      expect_status(32'h0);
+
+      // Reads back to back through single and back-to-back swaps
+      set_traffic(0, 15);
+      traffic_focus_percent = 50;
+      traffic_on = 1'b1;
+      for (int round = 0; round < 16; round++) begin
+        int other;
+        index = random_below(16);
+        other = (index + 1 + random_below(15)) % 16;
+        traffic_focus = index;
+        post_matrix(index, 1);
+        if (round % 4 == 3) begin
+          post_matrix(other, 2);
+        end
+        wait_tap_idle();
+        for (int read = 0; read < 6 + random_below(6); read++) begin
+          reg_post(1'b0, ADDRESS_STATUS, '0);
+        end
+        wait_reg(random_below(3));
+        #(random_fraction(0.0, 10.0));
+        post_swap(index);
+        if (round % 4 == 3) begin
+          post_swap(other);
+        end
+        wait_tap_idle();
+        reg_wait_all();
+        wait_reg(6);
+        expect_busy(1'b0);
+      end
+      traffic_on = 1'b0;
+      traffic_focus = -1;
+      wait_pipeline_empty();
+
+      // Lane 1 parity errors, so that STATUS bit 1 is set through the stall
+      post_parity_errors(3);
+      wait_pipeline_empty();
+      wait_reg(6);
+      expect_status(STATUS_PARITY1);
+      reg_post(1'b1, ADDRESS_STATUS, STATUS_TAP_BUSY);
+      expect_status(STATUS_PARITY1);
+      reg_read(ADDRESS_PARITY_COUNT1, value);
+      if (value != 32'd3) begin
+        fail($sformatf("PARITY_COUNT1 %0d after a write of 1 to STATUS bit 0", value));
+      end
+
+      // Swaps with dsp_clk stopped, before the request or inside the handshake
+      for (int round = 0; round < 4; round++) begin
+        index = random_below(16);
+        post_matrix(index, 1);
+        wait_tap_idle();
+        accepted = swaps_accepted;
+        if (round % 2 == 0) begin
+          stop_dsp_clock();
+          post_swap(index);
+          wait_swap_accepted(accepted + 1);
+        end else begin
+          post_swap(index);
+          wait_swap_accepted(accepted + 1);
+          wait_tap(random_below(6));
+          stop_dsp_clock();
+        end
+        reg_check(ADDRESS_STATUS);
+        wait_reg(6);
+
+        // Several reads over about half a microsecond, all beyond the window
+        for (int read = 0; read < 5; read++) begin
+          expect_busy(1'b1);
+          wait_reg(random_below(8));
+        end
+
+        // Every other register as before, and STATUS only at its own address
+        reg_post(1'b0, ADDRESS_ID, '0);
+        reg_post(1'b0, ADDRESS_STATUS | 12'h001, '0);
+        reg_post(1'b0, ADDRESS_STATUS | 12'h400, '0);
+        check_all_counts();
+
+        case (round)
+          0: begin
+            // Bit 0 ignores a write of 1, and bit 1 still clears
+            reg_post(1'b1, ADDRESS_STATUS, STATUS_TAP_BUSY);
+            expect_status(STATUS_TAP_BUSY | STATUS_PARITY1);
+            reg_post(1'b1, ADDRESS_STATUS, STATUS_TAP_BUSY | STATUS_PARITY1);
+            expect_status(STATUS_TAP_BUSY);
+            reg_read(ADDRESS_PARITY_COUNT1, value);
+            if (value != 0) begin
+              fail($sformatf("PARITY_COUNT1 %0d after its clear through STATUS bit 1", value));
+            end
+          end
+          1: begin
+            reg_post(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF);
+            expect_status(STATUS_TAP_BUSY);
+            reg_post(1'b1, ADDRESS_CLEAR, 32'hF);
+            expect_status(STATUS_TAP_BUSY);
+          end
+          default: begin
+            // reg_rst_n alone while stalled, the read held across it
+            fork
+              pulse_reg_reset(REG_RESET_CYCLES + round);
+              read_across_reg_reset(ADDRESS_STATUS, value);
+            join
+            require_settled("first STATUS");
+            if (!value[0]) begin
+              fail($sformatf("STATUS %08h as the first read after reg_rst_n, expected TAP_BUSY 1", value));
+            end
+          end
+        endcase
+
+        // The swap completes once dsp_clk runs, and the bit returns to 0
+        start_dsp_clock();
+        for (int read = 0; read < 4; read++) begin
+          reg_post(1'b0, ADDRESS_STATUS, '0);
+        end
+        wait_tap_idle();
+        reg_wait_all();
+        wait_reg(6);
+        expect_busy(1'b0);
+        reg_post(1'b1, ADDRESS_STATUS, STATUS_TAP_BUSY);
+        expect_busy(1'b0);
+      end
+      wait_reg(6);
+      check_all_counts();
+      require_busy_reads(40, 20, 20);
+    endtask
+
+    static task test_tap_busy_resets();
+      logic [31:0] value;
+      int index;
+      int accepted;
+
+      power_up();
+      load_subcarriers(0, 15, 1);
+      set_traffic(0, 15);
+      traffic_focus_percent = 60;
+      traffic_on = 1'b1;
+
+      // tap_rst_n alone in mid-swap, at its minimum and held for 120 ns
+      for (int round = 0; round < 6; round++) begin
+        index = random_below(16);
+        traffic_focus = index;
+        post_matrix(index, 0);
+        wait_tap_idle();
+        wait_tap(WRITE_LAND_CYCLES + 2);
+        accepted = swaps_accepted;
+        post_swap(index);
+        wait_swap_accepted(accepted + 1);
+        wait_tap(random_below(12));
+        #(random_fraction(0.0, 2.0));
+        fork
+          pulse_tap_reset(round % 2 == 0 ? TAP_RESET_CYCLES : 60);
+          begin
+            for (int read = 0; read < 8; read++) begin
+              reg_post(1'b0, ADDRESS_STATUS, '0);
+            end
+            reg_wait_all();
+          end
+        join
+        wait_tap_idle();
+        resolve_swaps();
+        expect_busy(1'b0);
+        post_matrix(index, 1);
+        post_swap(index);
+        wait_tap_idle();
+      end
+
+      // reg_rst_n alone in mid-swap, the read held to the first accepting edge
+      for (int round = 0; round < 6; round++) begin
+        index = random_below(16);
+        traffic_focus = index;
+        post_matrix(index, 1);
+        wait_tap_idle();
+        accepted = swaps_accepted;
+        post_swap(index);
+        wait_swap_accepted(accepted + 1);
+        wait_tap(random_below(SWAP_CYCLES / 2));
+        fork
+          pulse_reg_reset(REG_RESET_CYCLES + round % 3);
+          read_across_reg_reset(ADDRESS_STATUS, value);
+        join
+        reg_wait_all();
+        wait_tap_idle();
+        wait_reg(6);
+        expect_busy(1'b0);
+      end
+
+      // reg_rst_n inside a long tap_rst_n, so the first read must show 1
+      for (int round = 0; round < 2; round++) begin
+        fork
+          pulse_tap_reset(80);
+          begin
+            wait_tap(8 + random_below(4));
+            fork
+              pulse_reg_reset(REG_RESET_CYCLES);
+              read_across_reg_reset(ADDRESS_STATUS, value);
+            join
+            require_settled("first STATUS");
+            if (!value[0]) begin
+              fail($sformatf("STATUS %08h as the first read after reg_rst_n in tap_rst_n, expected TAP_BUSY 1",
+                             value));
+            end
+          end
+        join
+        wait_tap_idle();
+        wait_reg(6);
+        expect_busy(1'b0);
+      end
+      traffic_on = 1'b0;
+      traffic_focus = -1;
+      wait_pipeline_empty();
+      wait_reg(6);
+      check_all_counts();
+
+      // All three: reg first with tap held, tap first with reg held, and
+      // together. The first is cut into a swap.
+      for (int round = 0; round < 3; round++) begin
+        if (round == 0) begin
+          index = random_below(16);
+          post_matrix(index, 1);
+          wait_tap_idle();
+          accepted = swaps_accepted;
+          post_swap(index);
+          wait_swap_accepted(accepted + 1);
+          wait_tap(random_below(8));
+        end
+        fork
+          set_dsp_reset(1'b0);
+          set_tap_reset(1'b0);
+          set_reg_reset(1'b0);
+        join
+        fork
+          read_across_reg_reset(ADDRESS_STATUS, value);
+          begin
+            #(POWER_UP_NS + random_fraction(1.0, 5.0));
+            case (round)
+              0: begin
+                set_dsp_reset(1'b1);
+                set_reg_reset(1'b1);
+                #(100.0);
+                set_tap_reset(1'b1);
+                wait_tap_ready();
+              end
+              1: begin
+                set_tap_reset(1'b1);
+                wait_tap_ready();
+                #(60.0);
+                set_reg_reset(1'b1);
+                set_dsp_reset(1'b1);
+              end
+              default: begin
+                fork
+                  set_dsp_reset(1'b1);
+                  set_tap_reset(1'b1);
+                  set_reg_reset(1'b1);
+                join
+                wait_tap_ready();
+              end
+            endcase
+          end
+        join
+        if (round < 2) begin
+          require_settled("first STATUS");
+        end
+        if (round < 2 && value[0] != (round == 0)) begin
+          fail($sformatf("STATUS %08h as the first read after all three resets, expected TAP_BUSY %0d",
+                         value, round == 0));
+        end
+        wait_tap_idle();
+        wait_reg(6);
+        expect_busy(1'b0);
+        check_all_counts();
+      end
+      require_busy_reads(20, 12, 12);
+    endtask
+
   endclass
 
   // ==========================================================================
@@ -2709,6 +3142,8 @@
       "reset_pairs": Sequence::test_reset_pairs();
       "scan":        Sequence::test_scan();
       "counters":    Sequence::test_counters();
+      "tap_busy":    Sequence::test_tap_busy();
+      "tap_busy_resets": Sequence::test_tap_busy_resets();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -11,6 +11,9 @@
 PERIOD_NS=${PERIOD_NS:-0.941}
 THREADS=${THREADS:-3}
 
+# A patched copy has no tests/cases of its own, so it names the checkout
+DATA_ROOT=${DATA_ROOT:-.}
+
 # Build, with the local clock gate model
 mkdir -p "$WORK"
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
@@ -21,14 +24,15 @@
 # Runs, each with the dsp_clk period appended last
 if [ $# -eq 0 ]; then
   set -- workload golden "swap +seed=1" "swap +seed=2 +tap_period_ns=1.993 +reg_period_ns=10.07" \
-    registers reset_alone reset_swap reset_pairs scan counters
+    registers reset_alone reset_swap reset_pairs scan counters tap_busy tap_busy_resets
 fi
 
+bench=$(cd "$WORK/obj" && pwd)/Vstallion_eq_tb
 status=0
 for run in "$@"; do
   name=$(echo "$run" | tr ' +=' '_..')
   start=$(date +%s.%N)
-  "$WORK/obj/Vstallion_eq_tb" +test=$run +period_ns="$PERIOD_NS" > "$WORK/$name.log" 2>&1 || true
+  (cd "$DATA_ROOT" && "$bench" +test=$run +period_ns="$PERIOD_NS") > "$WORK/$name.log" 2>&1 || true
   finish=$(date +%s.%N)
   last=$(grep -v '^- ' "$WORK/$name.log" | tail -1)
   figures=$(grep '^FIGURE' "$WORK/$name.log" | tr '\n' ' ')
--- a/model/stallion_eq_model.py
+++ b/model/stallion_eq_model.py
@@ -38,7 +38,7 @@
 ADDRESS_ACTIVE_BANK0  = 0x020
 ADDRESS_ACTIVE_BANK1  = 0x024
 
-IDENTIFICATION = 0x5345_0100 | LANES
+IDENTIFICATION = 0x5345_0200 | LANES
 
 STATUS_PARITY1 = 1 << 1
 
--- a/design.json
+++ b/design.json
@@ -74,7 +74,9 @@
       "+test=reset_swap",
       "+test=reset_pairs",
       "+test=scan",
-      "+test=counters"
+      "+test=counters",
+      "+test=tap_busy",
+      "+test=tap_busy_resets"
     ]
   },
   "spec": "doc/spec.rst",

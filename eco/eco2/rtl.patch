--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -19,7 +19,8 @@
   input  logic [15:0]             parity_count_gray,
   input  logic [LANES-1:0][15:0]  saturation_count_gray,
   input  logic [15:0]             swap_count_gray,
-  input  logic                    tap_busy
+  input  logic                    tap_busy,
+  output logic                    out_mute
 );
 
   // Counts in register order
@@ -32,6 +33,7 @@
   localparam logic [11:0] ADDRESS_ID           = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS       = 12'h004;
   localparam logic [11:0] ADDRESS_CLEAR        = 12'h008;
+  localparam logic [11:0] ADDRESS_CONTROL      = 12'h00C;
   localparam logic [11:0] ADDRESS_PARITY_1     = 12'h010;
   localparam logic [11:0] ADDRESS_SATURATION_0 = 12'h014;
   localparam logic [11:0] ADDRESS_SATURATION_1 = 12'h018;
@@ -39,7 +41,7 @@
   localparam logic [11:0] ADDRESS_ACTIVE_0     = 12'h020;
   localparam logic [11:0] ADDRESS_ACTIVE_1     = 12'h024;
 
-  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h02, 8'(LANES)};
+  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h03, 8'(LANES)};
 
   // --------------------------------------------------------------------------
   // Crossings from dsp_clk
@@ -141,6 +143,16 @@
     end
   end
 
+  // Output mute, driven straight from its flop because a dsp_clk synchronizer
+  // samples it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_mute <= 1'b0;
+    end else if (write_accept && reg_addr == ADDRESS_CONTROL) begin
+      out_mute <= reg_wdata[0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read decode
   // --------------------------------------------------------------------------
@@ -157,6 +169,9 @@
         read_value[0] = tap_busy_sync;
         read_value[1] = parity_error;
       end
+      ADDRESS_CONTROL: begin
+        read_value[0] = out_mute;
+      end
       ADDRESS_PARITY_1: begin
         read_value[15:0] = count_value[PARITY];
       end
--- a/rtl/eq_row_mac.sv
+++ b/rtl/eq_row_mac.sv
@@ -8,6 +8,7 @@
   input  logic        rst_n,
   input  logic        clock_gate_test,
   input  logic        valid_in,
+  input  logic        mute,
   input  logic [5:0]  index_in,
   input  logic [47:0] data_in,
   output logic        odd,
@@ -33,6 +34,8 @@
   logic valid_e4;
   logic valid_e5;
 
+  // The mute clears only the valid, at the register input so that out_valid
+  // stays a register output. E6 and the saturation flag still load.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid_e2  <= 1'b0;
@@ -45,7 +48,7 @@
       valid_e3  <= valid_e2;
       valid_e4  <= valid_e3;
       valid_e5  <= valid_e4;
-      valid_out <= valid_e5;
+      valid_out <= valid_e5 & ~mute;
     end
   end
 
@@ -88,8 +91,9 @@
     .gated_clk   (clock_e5)
   );
 
-  // The output register loads exactly when valid_out is set, so the outputs hold
-  // through a reset that flushes a vector from E5
+  // The output register loads with every vector that leaves E5, muted or not, but
+  // not at the clearing edge, so the outputs hold through a reset that flushes a
+  // vector from E5
   assign load_e6 = valid_e5 & rst_n;
 
   eq_clock_gate u_gate_e6 (
@@ -449,7 +453,8 @@
     index_out  <= index_e5;
   end
 
-  // Flag is cleared with the valid so that it is never seen without it
+  // Flag is cleared with the valid. It follows the E6 load, not valid_out, so
+  // a muted vector still counts.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       saturated <= 1'b0;
--- a/rtl/stallion_eq.sv
+++ b/rtl/stallion_eq.sv
@@ -168,6 +168,15 @@
   logic [ROWS-1:0][LANES-1:0]       row_saturated;
   logic [ROWS-1:0][LANES-1:0]       row_odd;
   logic [LANES-1:0]                 saturation_event;
+  logic                             out_mute;
+  logic                             out_mute_sync;
+
+  // One synchronized mute for both lanes, so that they switch at the same edge
+  eq_sync u_mute_sync (
+    .clk      (dsp_clk),
+    .data_in  (out_mute),
+    .data_out (out_mute_sync)
+  );
 
   for (genvar row = 0; row < ROWS; row++) begin : g_row
     logic [64*LANES-1:0] coefficients;
@@ -187,6 +196,7 @@
         .rst_n           (dsp_rst_n_sync),
         .clock_gate_test (clock_gate_test),
         .valid_in        (lane_valid[lane]),
+        .mute            (out_mute_sync),
         .index_in        (lane_index[6*lane +: 6]),
         .data_in         (lane_data[48*lane +: 48]),
         .odd             (row_odd[row][lane]),
@@ -293,7 +303,8 @@
     .parity_count_gray     (parity_count_gray),
     .saturation_count_gray (saturation_count_gray),
     .swap_count_gray       (swap_count_gray),
-    .tap_busy              (tap_busy)
+    .tap_busy              (tap_busy),
+    .out_mute              (out_mute)
   );
 
 endmodule

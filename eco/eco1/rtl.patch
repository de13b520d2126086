--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -18,7 +18,8 @@
   input  logic [63:0]             active_bank,
   input  logic [15:0]             parity_count_gray,
   input  logic [LANES-1:0][15:0]  saturation_count_gray,
-  input  logic [15:0]             swap_count_gray
+  input  logic [15:0]             swap_count_gray,
+  input  logic                    tap_busy
 );
 
   // Counts in register order
@@ -38,7 +39,7 @@
   localparam logic [11:0] ADDRESS_ACTIVE_0     = 12'h020;
   localparam logic [11:0] ADDRESS_ACTIVE_1     = 12'h024;
 
-  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h02, 8'(LANES)};
 
   // --------------------------------------------------------------------------
   // Crossings from dsp_clk
@@ -75,6 +76,18 @@
   end
 
   // --------------------------------------------------------------------------
+  // Crossing from tap_clk
+  // --------------------------------------------------------------------------
+
+  logic tap_busy_sync;
+
+  eq_sync u_busy_sync (
+    .clk      (clk),
+    .data_in  (tap_busy),
+    .data_out (tap_busy_sync)
+  );
+
+  // --------------------------------------------------------------------------
   // Counts relative to their bases
   // --------------------------------------------------------------------------
 
@@ -141,6 +154,7 @@
         read_value = IDENTIFIER;
       end
       ADDRESS_STATUS: begin
+        read_value[0] = tap_busy_sync;
         read_value[1] = parity_error;
       end
       ADDRESS_PARITY_1: begin
--- a/rtl/eq_tap_update.sv
+++ b/rtl/eq_tap_update.sv
@@ -16,6 +16,7 @@
   input  logic        tap_swap_valid,
   input  logic [5:0]  tap_swap_index,
   output logic        tap_swap_ready,
+  output logic        tap_busy,
 
   input  logic [63:0] active_bank,
   input  logic        swap_acknowledge,
@@ -70,6 +71,12 @@
   assign tap_wr_ready   = port_ready;
   assign tap_swap_ready = port_ready;
 
+  // Busy flag for the register port, launched from an ungated flop with no
+  // logic after it, because it is sampled by a reg_clk synchronizer
+  always_ff @(posedge clk) begin
+    tap_busy <= ~port_ready;
+  end
+
   assign write_accept = tap_wr_valid & port_ready;
   assign swap_accept  = tap_swap_valid & port_ready;
 
--- a/rtl/stallion_eq.sv
+++ b/rtl/stallion_eq.sv
@@ -228,6 +228,7 @@
   logic [15:0]              parity_count_gray;
   logic [LANES-1:0][15:0]   saturation_count_gray;
   logic [15:0]              swap_count_gray;
+  logic                     tap_busy;
 
   eq_bank_control #(
     .LANES (LANES)
@@ -263,6 +264,7 @@
     .tap_swap_valid    (tap_swap_valid),
     .tap_swap_index    (tap_swap_index),
     .tap_swap_ready    (tap_swap_ready),
+    .tap_busy          (tap_busy),
     .active_bank       (active_bank),
     .swap_acknowledge  (swap_acknowledge),
     .swap_request      (swap_request),
@@ -290,7 +292,8 @@
     .active_bank           (active_bank),
     .parity_count_gray     (parity_count_gray),
     .saturation_count_gray (saturation_count_gray),
-    .swap_count_gray       (swap_count_gray)
+    .swap_count_gray       (swap_count_gray),
+    .tap_busy              (tap_busy)
   );
 
 endmodule

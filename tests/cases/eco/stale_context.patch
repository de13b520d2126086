--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDRESS_ACTIVE_0     = 12'h020;
   localparam logic [11:0] ADDRESS_ACTIVE_1     = 12'h024;
 
-  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h00, 8'(LANES)};
+  localparam logic [31:0] IDENTIFIER = {16'h5345, 8'h03, 8'(LANES)};
 
   // --------------------------------------------------------------------------
   // Crossings from dsp_clk

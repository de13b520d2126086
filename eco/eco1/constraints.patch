--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -31,3 +31,7 @@
 # Gray event counts and active-bank bits into reg_clk synchronizers
 set_max_delay 941.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks reg_clk]
+
+# Tap busy flag into its reg_clk synchronizer
+set_max_delay 941.0 -ignore_clock_latency -from [get_clocks tap_clk] -to [get_clocks reg_clk]
+set_false_path -hold -from [get_clocks tap_clk] -to [get_clocks reg_clk]

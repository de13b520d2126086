--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -35,3 +35,7 @@
 # Tap busy flag into its reg_clk synchronizer
 set_max_delay 941.0 -ignore_clock_latency -from [get_clocks tap_clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks tap_clk] -to [get_clocks reg_clk]
+
+# OUT_MUTE level into its two-flop dsp_clk synchronizer
+set_max_delay 941.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks dsp_clk]
+set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks dsp_clk]

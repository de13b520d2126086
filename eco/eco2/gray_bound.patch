--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -32,6 +32,16 @@
 set_max_delay 941.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks reg_clk]
 
+# Each Gray-coded count can step on two consecutive dsp_clk edges, 941 ps
+# apart. The bound above leaves the clock latency out, and the launch edges
+# may differ by up to the 80 ps skew limit, so a bit of the later step could
+# reach a reg_clk synchronizer before a bit of the earlier one and a sample
+# between them would read a code that the count never held. Each count bit is
+# therefore bounded to the period less the 80 ps skew, less 20 ps: 841 ps.
+set gray_count_clocks [get_pins {u_bank_control.u_parity_count.count_gray*/CLK \
+  u_bank_control.u_swap_count.count_gray*/CLK u_bank_control.*u_saturation_count.count_gray*/CLK}]
+set_max_delay 841.0 -ignore_clock_latency -from $gray_count_clocks -to [get_clocks reg_clk]
+
 # Tap busy flag into its reg_clk synchronizer
 set_max_delay 941.0 -ignore_clock_latency -from [get_clocks tap_clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks tap_clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# sta.tcl
# Extracted timing of one mode at one corner
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
set mode   $::env(MODE)
set corner $::env(CORNER)
set spef   $::env(SPEF)
set report $::env(TIMING_DIR)/${mode}_$corner

set_thread_count $::env(THREADS)

# Kit Liberty has timing groups on output ports (STA-1212)
suppress_message STA 1212

# ============================================================================
# Libraries, database and parasitics
# ============================================================================

# One corner a session, so that no clock latency or port reference of one
# corner is taken at another
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DB)
read_spef $spef

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which is picked when the constraints are read, so the parasitics come
# first. Loads set by the constraints take effect once the parasitics are
# read again.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_file [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
set failed [catch {read_sdc $sdc_file} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  error $message
}
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "$sdc_file names objects that do not exist"
}
set_propagated_clock [all_clocks]
read_spef $spef

# ============================================================================
# Reports
# ============================================================================

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

set references {}
foreach clock {dsp_clk tap_clk reg_clk} {
  lappend references [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}

set line [format "Timing %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s ps, mean clock arrival %s ps" \
  $mode $corner [sta::format_time $setup 1] [sta::format_time $setup_total 1] \
  [sta::format_time $hold 1] [sta::format_time $hold_total 1] [join $references ", "]]
puts $line
set stream [open $report.txt w]
puts $stream [format "%s %s %.1f %.1f %.1f %.1f" $mode $corner [expr {$setup * 1e12}] \
  [expr {$setup_total * 1e12}] [expr {$hold * 1e12}] [expr {$hold_total * 1e12}]]
close $stream

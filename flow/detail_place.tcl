# ----------------------------------------------------------------------------
# detail_place.tcl
# Legalization, placement checks and timing at SS
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage scan_stitch

set block [ord::get_db_block]
set output_dir $build_dir/detail_place

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_macros
report_vt_share

# ============================================================================
# Utilization
# ============================================================================

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "Utilization: %d cells, %.1f um2 of cells, %.1f%% of rows, %.1f%% of core with macros" \
  $cell_count [expr {$cell_area / $dbu_area}] [expr {100 * $cell_area / $row_area}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Timing at SS
# ============================================================================

estimate_parasitics -placement

set worst_slack [sta::format_time [sta::worst_slack_cmd max] 1]
set total_negative_slack [sta::format_time [sta::total_negative_slack_cmd max] 1]
puts "Timing: worst setup slack $worst_slack ps, total negative slack $total_negative_slack ps at SS"

# Worst slack of each register group, named without bit and slice indices,
# so that a stage of the pipeline shows up as one line. The path objects do
# not outlive the next timing query, so their figures are copied out first.
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set endpoint_count [llength $path_ends]
set group_slack {}
set top_paths {}
foreach path_end $path_ends {
  set slack [format %.1f [get_property $path_end slack]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[llength $top_paths] < 10} {
    lappend top_paths [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
  }
  regsub -all {\[[0-9]+\]} $endpoint {} register
  regsub {_reg/[A-Z]+$} $register {} register
  if {![dict exists $group_slack $register]} {
    dict set group_slack $register $slack
  }
}

set report [open $output_dir/timing.rpt w]
puts $report "Setup at the slow corner after detailed placement, ideal clocks"
puts $report "worst slack $worst_slack ps, total negative slack $total_negative_slack ps, $endpoint_count endpoints"
puts $report ""
puts $report [format "%-60s %10s" "register group" "slack_ps"]
dict for {register slack} $group_slack {
  puts $report [format "%-60s %10s" $register $slack]
}
puts $report ""
puts $report [format "%10s  %-60s %s" "slack_ps" "startpoint" "endpoint"]
foreach path $top_paths {
  puts $report [format "%10s  %-60s %s" {*}$path]
}
close $report

foreach path $top_paths {
  set endpoint [lindex $path 2]
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports $endpoint]
  }
  report_checks -path_delay max -to $target -fields {slew capacitance fanout} -digits 1 \
    >> $output_dir/timing.rpt
}

write_stage detail_place

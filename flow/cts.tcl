# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees and post-tree timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage detail_place

set block [ord::get_db_block]
set output_dir $build_dir/cts

# ============================================================================
# Clock tree synthesis
# ============================================================================

# Clock wires are estimated on M5, whose resistance is well below the
# platform's default clock wire
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The register file read clocks are ordinary sinks of the dsp_clk tree. Hung
# by hand on distant leaf nets they arrived 250 ps after the flops.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -repair_clock_nets

# ============================================================================
# Constraints against the built tree
# ============================================================================

# Port budgets follow the mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
detailed_placement

# ============================================================================
# Gate balancing on dsp_clk
# ============================================================================

# The tree builder balances gated branches against free ones only coarsely:
# the first tree reached the end slices 110 ps before the centre. Each clock
# gate whose sinks arrive on average more than the window before the latest
# group gets a delay buffer on its clock input, round by round.
proc gate_of_sink {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A register file read clock is a group of its own, and may run up to the
# macro allowance ahead of the flops
proc dsp_group_latencies {} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] dsp_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set gate [[$iterm getInst] getName]/rclk
    } else {
      set gate [gate_of_sink $iterm]
    }
    if {$gate eq ""} {
      set gate free
    }
    dict lappend groups $gate [dict get $corners slow]
  }
  return $groups
}

proc group_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set window [expr {$::env(CTS_BALANCE_WINDOW_PS) * 1e-12}]
set delay_count 0
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set groups [dsp_group_latencies]
  set latest 0
  dict for {gate values} $groups {
    set latest [expr {max($latest, [group_mean $values])}]
  }
  set floor [expr {$latest - $window}]
  set macro_floor [expr {$floor - $::env(CTS_MACRO_EARLY_PS) * 1e-12}]
  set early {}
  dict for {gate values} $groups {
    if {$gate eq "free"} {
      continue
    }
    set limit [expr {[string match "*/rclk" $gate] ? $macro_floor : $floor}]
    if {[group_mean $values] < $limit} {
      lappend early $gate
    }
  }
  puts [format "Clock: balance round %d, latest group %.1f ps, %d of %d gates early" \
    $round [expr {$latest * 1e12}] [llength $early] [dict size $groups]]
  if {[llength $early] == 0} {
    break
  }
  foreach gate $early {
    if {[string match "*/rclk" $gate]} {
      set inst [$block findInst [file dirname $gate]]
      set clock_pin rclk
    } else {
      set inst [$block findInst $gate]
      set clock_pin CLK
    }
    incr delay_count
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -load_pins [get_pins [$inst getName]/$clock_pin] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count

    # The new buffer drives the sink's clock pin and starts on top of it
    set location [$inst getLocation]
    foreach iterm [[[$inst findITerm $clock_pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation [lindex $location 0] [lindex $location 1]
      }
    }
  }
  detailed_placement
}
puts "Clock: $delay_count delay buffers inserted ahead of dsp_clk gates and macros"

estimate_parasitics -placement
# report_clock_skew -clocks is broken in this build, so every clock is reported
report_clock_skew > $output_dir/clock_before_repair.rpt

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew > $output_dir/clock.rpt
report_clock_latency >> $output_dir/clock.rpt
report_vt_share
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area

write_stage cts

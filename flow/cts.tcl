# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, macro clock hookup and post-tree repair
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage detail_place

set block [ord::get_db_block]
set output_dir $build_dir/cts

# ============================================================================
# Register file read clocks off the tree builder
# ============================================================================

# The tree builder puts macros on a tree of their own, balanced apart from the
# flops. The read clock pins are taken off dsp_clk here and hung on leaf nets
# of the register tree once it is built, so that they arrive with the flops.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set iterm [$inst findITerm rclk]
  lappend macro_clock_pins $iterm
  $iterm disconnect
}
puts "Clock: [llength $macro_clock_pins] macro read clock pins held back"

# ============================================================================
# Clock tree synthesis
# ============================================================================

# Clock wires are estimated on M5, whose resistance is well below the
# platform's default clock wire
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -repair_clock_nets

# ============================================================================
# Macro read clocks onto the nearest register leaf
# ============================================================================

# Leaf nets of dsp_clk: driven by a tree buffer, with flop clock pins as loads
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" \
              && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0} {
    continue
  }
  if {![string match "BUF*" [[$driver getMaster] getName]]} {
    continue
  }
  lappend leaf_nets [list $net $driver]
}

# The clock port a clock net descends from through buffers alone. A net behind
# a clock gate gives no root, because a macro hung there would lose read edges.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match "BUF*" [[$driver getMaster] getName]]} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set dsp_leaves {}
foreach leaf $leaf_nets {
  if {[clock_root [lindex $leaf 0]] eq "dsp_clk"} {
    lappend dsp_leaves $leaf
  }
}
if {[llength $dsp_leaves] == 0} {
  error "no dsp_clk leaf net found for the macro read clocks"
}

foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro_y [$box yMin]
  set best ""
  set best_distance 1e18
  foreach leaf $dsp_leaves {
    set location [[lindex $leaf 1] getLocation]
    set distance [expr {abs([lindex $location 0] - $macro_x) + abs([lindex $location 1] - $macro_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 0]
    }
  }
  $iterm connect $best
  puts [format "Clock: %s rclk on %s, driver %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ============================================================================
# Constraints against the built tree
# ============================================================================

# Port budgets follow the mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

detailed_placement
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

# ----------------------------------------------------------------------------
# slack_by_group.tcl
# Worst slack of each path group in one mode and corner
# ----------------------------------------------------------------------------

foreach name {DB SPEF MODE CORNER SDC_DIR OUTPUT} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
suppress_message STA 1212

foreach lib $::env([string toupper $::env(CORNER)]_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DB)
read_spef $::env(SPEF)

# Parasitics come before the constraints, which pick the port references from
# the clock arrivals, and again after them for the port loads
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $::env(MODE).sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Setup at the slow corner and hold at the fast one, by capture clock over
# every path group (crossing bounds included), and the tap busy crossing
# where the database has it
set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set stream [open $::env(OUTPUT) w]
proc report_worst {label paths} {
  if {[llength $paths] == 0} {
    set line [format "%s %s %s none" $::env(MODE) $::env(CORNER) $label]
  } else {
    set path_end [lindex $paths 0]
    foreach other $paths {
      if {[$other slack] < [$path_end slack]} {
        set path_end $other
      }
    }
    set line [format "%s %s %s %.1f %s" $::env(MODE) $::env(CORNER) $label \
      [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
  puts $line
  puts $::stream $line
}
foreach clock {dsp_clk tap_clk reg_clk} {
  report_worst $clock [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]
}
set crossing_start [get_pins -quiet u_tap_update.tap_busy_reg/CLK]
if {[llength $crossing_start] > 0 && $delay eq "max"} {
  report_worst tap_busy_crossing [find_timing_paths -path_delay max -from $crossing_start \
    -to [get_pins u_regs.u_busy_sync.stage_1_reg/D] -group_path_count 1]
}

# ECO 2's OUT_MUTE crossing, found by its nets since the flops are spares
proc driver_instance {net_name} {
  set net [get_nets -quiet $net_name]
  if {[llength $net] == 0} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_property $pin full_name]
    }
  }
  return ""
}
set mute_register [driver_instance u_regs.out_mute_n]
set mute_stage_1 [driver_instance u_mute_sync.stage_1_n]
if {$mute_register ne "" && $mute_stage_1 ne "" && $delay eq "max"} {
  regsub {/[^/]+$} $mute_register {} mute_register
  regsub {/[^/]+$} $mute_stage_1 {} mute_stage_1
  report_worst out_mute_crossing [find_timing_paths -path_delay max -from [get_pins $mute_register/CLK] \
    -to [get_pins $mute_stage_1/D] -group_path_count 1]
}
close $stream

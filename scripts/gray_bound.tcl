# ----------------------------------------------------------------------------
# gray_bound.tcl
# Every Gray-coded count bit into reg_clk against its bound, at SS
# ----------------------------------------------------------------------------

# Environment:
#   DB          final database
#   SPEF        slow-corner parasitics of that database
#   SDC         constraints of one mode
#   MODE        mode name written in every line (func or shift)
#   BOUND_PS    bound that each count bit must carry, in ps
#   BITS        number of Gray count flops that the design holds
#   OUTPUT      table written here
#
# The count flops are found by name in the database (every sequential
# instance whose name holds count_gray), not from the constraints. For each
# one the worst setup path from its clock pin to reg_clk must exist, be timed
# against a set_max_delay bound no larger than BOUND_PS, and meet it. The bound
# that a path carries is its required time plus the library setup time. A
# missing variable, file or flop, a path without such a bound or over it, or
# a negative slack fails the script.

proc give_up {message} {
  puts "GRAY BOUND FAIL: $message"
  exit 1
}

foreach name {DB SPEF SDC MODE BOUND_PS BITS OUTPUT SLOW_LIBS MACRO_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "environment variable $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    give_up "$name $::env($name) is not readable"
  }
}
set bound_ps $::env(BOUND_PS)
if {![string is double -strict $bound_ps] || $bound_ps <= 0} {
  give_up "BOUND_PS is '$bound_ps'"
}
suppress_message STA 1212

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DB)
read_spef $::env(SPEF)

# Parasitics come before the constraints, which pick the port references from
# the clock arrivals, and again after them for the port loads
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set sdc_messages [sta::redirect_string_end]
if {$failed} {
  give_up "$::env(SDC): $message"
}
if {[regexp {not found|no valid objects} $sdc_messages]} {
  give_up "$::env(SDC) names objects that do not exist"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ============================================================================
# Count flops
# ============================================================================

set clock_pins {}
foreach inst [get_cells -quiet *count_gray*] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] != $::env(BITS)} {
  give_up "[llength $clock_pins] Gray count flops found in the database, not $::env(BITS)"
}

# ============================================================================
# Worst path of each bit into reg_clk
# ============================================================================

set reg_clk [get_clocks -quiet reg_clk]
if {[llength $reg_clk] != 1} {
  give_up "the constraints define no reg_clk"
}
set status 0
set worst ""
set rows {}
foreach pin $clock_pins {
  set start [get_full_name $pin]
  set paths [find_timing_paths -path_delay max -from $pin -to $reg_clk -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    puts "GRAY BOUND FAIL: no path from $start to reg_clk"
    set status 1
    continue
  }
  set path_end [lindex $paths 0]
  set end [get_full_name [$path_end pin]]
  foreach value {slack data_arrival_time data_required_time margin} {
    set $value [$path_end $value]
    if {![string is double -strict [set $value]]} {
      give_up "$start: $value is '[set $value]'"
    }
  }
  set arrival_ps [expr {$data_arrival_time * 1e12}]
  set bound [expr {($data_required_time + $margin) * 1e12}]
  set slack_ps [expr {$slack * 1e12}]
  if {![$path_end is_path_delay]} {
    puts "GRAY BOUND FAIL: $start -> $end is not timed against a set_max_delay bound"
    set status 1
  } elseif {$bound > $bound_ps + 0.05} {
    puts [format "GRAY BOUND FAIL: %s -> %s carries a bound of %.1f ps, over %.1f ps" $start $end $bound $bound_ps]
    set status 1
  }
  if {$slack_ps < 0} {
    puts [format "GRAY BOUND FAIL: %s -> %s misses its bound by %.1f ps" $start $end [expr {-$slack_ps}]]
    set status 1
  }
  set count [regsub {^u_} [lindex [split $start .] end-1] ""]
  if {[regexp {g_saturation\[([0-9]+)\]} $start -> lane]} {
    set count "saturation_count$lane"
  }
  lappend rows [list $count $slack_ps $arrival_ps $bound $start $end]
  if {$worst eq "" || $slack_ps < [lindex $worst 1]} {
    set worst [list $count $slack_ps $arrival_ps $bound $start $end]
  }
}

# Worst bit of each count, then the worst of all
set stream [open $::env(OUTPUT) w]
puts $stream [format "# Gray count bits into reg_clk at SS, mode %s, bound %.1f ps, %d bits" \
  $::env(MODE) $bound_ps [llength $clock_pins]]
puts $stream [format "%-6s %-18s %9s %10s %9s  %s" mode count slack_ps arrival_ps bound_ps "startpoint -> endpoint"]
foreach count [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set count_worst ""
  foreach row $rows {
    if {[lindex $row 0] eq $count && ($count_worst eq "" || [lindex $row 1] < [lindex $count_worst 1])} {
      set count_worst $row
    }
  }
  lassign $count_worst name slack_ps arrival_ps bound start end
  set line [format "%-6s %-18s %9.1f %10.1f %9.1f  %s -> %s" $::env(MODE) $name $slack_ps $arrival_ps $bound $start $end]
  puts $stream $line
  puts $line
}
lassign $worst name slack_ps arrival_ps bound start end
set line [format "%-6s %-18s %9.1f %10.1f %9.1f  %s -> %s" $::env(MODE) worst $slack_ps $arrival_ps $bound $start $end]
puts $stream $line
puts $line
close $stream
if {$status} {
  exit 1
}
puts [format "GRAY BOUND: %d bits within %.1f ps in mode %s, worst slack %.1f ps, written to %s" \
  [llength $clock_pins] $bound_ps $::env(MODE) $slack_ps $::env(OUTPUT)]

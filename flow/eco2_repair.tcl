# ----------------------------------------------------------------------------
# eco2_repair.tcl
# Hold repair of ECO 2 with spare delay cells
# ----------------------------------------------------------------------------

# The resizer would create cells, so a hold miss on a new path is mended by
# hand: the nearest free spare delay cell goes in front of the late pin.
# Setup and slew misses on the new paths stop the stage.

source flow/common.tcl

foreach name {ECO_INPUT_DB ECO_SPEF ECO_OUTPUT_DIR SPARE_TABLE TAKEN} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set ::clock_tree_built 1
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $::env(ECO_OUTPUT_DIR)
file mkdir $output_dir

proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}
read_parasitics
read_constraints
set_propagated_clock [all_clocks]
read_parasitics

proc plain_name {inst} {
  string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]
}

proc sta_pin {iterm} {
  get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] [plain_name [$iterm getInst]]]/[[$iterm getMTerm] getName]
}

# ============================================================================
# Pins of the new paths
# ============================================================================

set taken {}
set channel [open $::env(TAKEN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^#} $line]} {
    continue
  }
  lappend taken [lindex $line 0]
}
close $channel

# Register inputs on the nets of the taken spares, and one gate further on,
# end the new and changed paths
proc register_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK" && ![$master isBlock]} {
      lappend loads $load
    }
  }
  return $loads
}

set endpoints {}
foreach name $taken {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_low [$net getName]]} {
      continue
    }
    foreach load [register_loads $net] {
      lappend endpoints $load
      if {![regexp {^SDF} [[[$load getInst] getMaster] getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend endpoints {*}[register_loads [$output getNet]]
          }
        }
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]

proc is_register_input {iterm} {
  expr {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}}
}

proc worst_slacks {} {
  set rows {}
  foreach iterm $::endpoints {
    if {![is_register_input $iterm]} {
      continue
    }
    set pin [sta_pin $iterm]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend rows [list [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] $setup $hold]
  }
  return $rows
}

proc report_paths {label} {
  set worst_setup ""
  set worst_hold ""
  foreach row [worst_slacks] {
    lassign $row name setup hold
    puts [format "ECO 2 %s: %-52s setup %8.1f ps  hold %7.1f ps" $label $name $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  puts [format "ECO 2 %s: new paths worst setup %.1f ps, worst hold %.1f ps; design worst setup %s ps, worst hold %s ps" \
    $label $worst_setup $worst_hold \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

report_paths "before repair"

# ============================================================================
# Spare delay cells
# ============================================================================

set free_delay {}
set channel [open $::env(SPARE_TABLE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^  (\S+) \S+ (HB\d\S+)$} $line -> name master] && $name ni $taken} {
    lappend free_delay $name
  }
}
close $channel

proc nearest_delay {iterm master} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach name $::free_delay {
    set inst [[ord::get_db_block] findInst $name]
    if {![string match ${master}_* [[$inst getMaster] getName]]} {
      continue
    }
    set spare_box [$inst getBBox]
    set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) +
                        abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master left"
  }
  return $best
}

# Slacks are in ps, the unit of the constraints
set margin $::env(ECO_HOLD_MARGIN_PS)
set touched {}
set inserted {}
foreach iterm $endpoints {
  if {![is_register_input $iterm]} {
    continue
  }
  set hold [get_property [sta_pin $iterm] slack_min]
  if {$hold >= $margin} {
    continue
  }
  # About 38 ps at FF for HB4xp67 and 12 ps for HB1xp67 into a register pin
  set master [expr {$margin - $hold > 15 ? "HB4xp67" : "HB1xp67"}]
  set delay [nearest_delay $iterm $master]
  set free_delay [lsearch -all -inline -not -exact $free_delay [$delay getName]]
  set net [$iterm getNet]
  set tie [[$delay findITerm A] getNet]
  $delay setDoNotTouch 0
  [$delay findITerm A] disconnect
  $iterm disconnect
  set delayed [odb::dbNet_create $block eco2_hold_[llength $inserted]]
  $delayed setSigType SIGNAL
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $iterm connect $delayed
  lappend touched [$net getName] [$delayed getName] [$tie getName]
  lappend inserted [list [$delay getName] [[$delay getMaster] getName] [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] \
    [format %.1f $hold]]
  puts [format "ECO 2: %s (%s) ahead of %s/%s, hold slack %.1f ps" [$delay getName] $master \
    [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] $hold]
}
puts "ECO 2: [llength $inserted] spare delay cells taken for hold"

# ============================================================================
# Setup and slew on the new paths
# ============================================================================

set setup_misses 0
foreach row [worst_slacks] {
  lassign $row name setup hold
  if {$setup < 0} {
    incr setup_misses
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
set slew_misses [regexp -all {VIOLATED} $electrical]
puts $electrical
puts "ECO 2: $setup_misses new paths miss setup, $slew_misses pins over their slew limit"

set channel [open $output_dir/hold_spares.txt w]
puts $channel "# instance master load hold_slack_ps"
foreach row $inserted {
  puts $channel [join $row " "]
}
close $channel

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $output_dir/touched_nets.txt w]
foreach name [lsort -unique $touched] {
  puts $channel "$name hold"
}
close $channel

write_db $output_dir/$design.odb
if {$setup_misses > 0 || $slew_misses > 0} {
  error "new paths miss setup or slew, which spares in metal cannot mend here"
}

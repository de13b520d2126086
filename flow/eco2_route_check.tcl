# ----------------------------------------------------------------------------
# eco2_route_check.tcl
# Whole-block router check after an ECO 2 route round
# ----------------------------------------------------------------------------

# The scratch router sees held nets as special wires, and corner spacing to
# those goes unseen. The routed database is checked as sign-off's router
# check sees it. A marker that the start database lacks hands each signal net
# in it back to the next round, held neighbour included, so that the router
# sees both as ordinary nets.

source flow/common.tcl

foreach name {ECO_INPUT_DB ECO_BASELINE_DRC ECO_OUTPUT_DIR} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set output_dir $::env(ECO_OUTPUT_DIR)
file mkdir $output_dir
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc read_markers {report} {
  set markers {}
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {match type sources box} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+)} $text] {
    lappend markers [list [string trim $type] [string trim $sources] [string trim $box]]
  }
  return $markers
}

set baseline {}
foreach marker [read_markers $::env(ECO_BASELINE_DRC)] {
  dict set baseline $marker 1
}

set report $output_dir/check_drc.rpt
drt::check_drc_cmd $report 0 0 0 0 eco2_route
set new_markers {}
foreach marker [read_markers $report] {
  if {![dict exists $baseline $marker]} {
    lappend new_markers $marker
  }
}
puts "ECO 2 route check: [llength $new_markers] markers that the start database lacks,\
 [dict size $baseline] in the start database"

set handed_back {}
foreach marker $new_markers {
  lassign $marker type sources box
  puts "ECO 2 route check: $type at $box ($sources)"
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[lsearch -exact $handed_back $net] < 0} {
      lappend handed_back $net
    }
  }
}
if {[llength $new_markers] > 0 && [llength $handed_back] == 0} {
  error "new router check markers name no signal net to route again"
}

set channel [open $output_dir/touched_nets.txt w]
foreach net $handed_back {
  puts $channel "[$net getName] drc"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $channel
write_db $output_dir/$design.odb
puts "ECO 2 route check: [llength $handed_back] nets handed back"

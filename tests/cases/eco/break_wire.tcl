# ----------------------------------------------------------------------------
# break_wire.tcl
# Rerouted net with one via removed
# ----------------------------------------------------------------------------

source scripts/eco_wires.tcl

read_db $::env(ECO_DB)

# The first rerouted net whose wire has a via of the technology
set stream [open $::env(REROUTED_NETS)]
foreach line [split [string trim [read $stream]] \n] {
  set net [[ord::get_db_block] findNet [lindex $line 0]]
  if {[lsearch -index 0 [lindex [eco_wires::save $net] 1] tech_via] >= 0} {
    break
  }
}
close $stream
puts "net: [$net getName]"

lassign [eco_wires::check_connection $net] open_pins floating
puts "before: [llength $open_pins] unconnected pins, $floating floating shapes"

# The last via of the wire goes
lassign [eco_wires::save $net] name steps
set last [lsearch -all -index 0 $steps tech_via]
set steps [lreplace $steps [lindex $last end] [lindex $last end]]
eco_wires::rebuild $net $steps

lassign [eco_wires::check_connection $net] open_pins floating
puts "after: [llength $open_pins] unconnected pins ([join $open_pins {, }]), $floating floating shapes"

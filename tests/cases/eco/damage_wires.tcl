# ----------------------------------------------------------------------------
# damage_wires.tcl
# ECO database with a held net and grid altered
# ----------------------------------------------------------------------------

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# The first routed signal net that the ECO route did not list, so one that
# it had to hold
set stream [open $::env(REROUTED_NETS)]
set rerouted [lmap line [split [string trim [read $stream]] \n] {lindex $line 0}]
close $stream
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $rerouted [$net getName]] < 0} {
    break
  }
}
odb::dbWire_destroy [$net getWire]
puts "removed the wire of [$net getName]"

set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
odb::dbSBox_destroy [lindex [$swire getWires] 0]
puts "removed one shape of VDD"

write_db $::env(DAMAGED_DB)

# ----------------------------------------------------------------------------
# damage_wires.tcl
# ECO database with a held net and grid altered
# ----------------------------------------------------------------------------

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Scan output of reg_rdata[0]: a neighbour of the edit that the route must hold
set net [$block findNet _35099_]
odb::dbWire_destroy [$net getWire]
puts "removed the wire of _35099_"

set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
odb::dbSBox_destroy [lindex [$swire getWires] 0]
puts "removed one shape of VDD"

write_db $::env(DAMAGED_DB)

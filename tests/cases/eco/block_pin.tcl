# ----------------------------------------------------------------------------
# block_pin.tcl
# Held wire over a new cell's input pin
# ----------------------------------------------------------------------------

# A plate (M2 unless BLOCK_LAYER names another layer) is added to the wire
# of _35108_ (scan output of reg_rdata[9]) over the input pin of
# eco_test_feed, so that a touched pin cannot be reached until the held net
# is released

source scripts/eco_wires.tcl

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set pin [[$block findInst eco_test_feed] findITerm A]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set net [$block findNet _35108_]
lassign [eco_wires::save $net] name steps
set layer M2
if {[info exists ::env(BLOCK_LAYER)]} {
  set layer $::env(BLOCK_LAYER)
}
lappend steps [list path $layer ROUTED] [list point 1000000 $x $y] {rect -120 -110 120 110}
eco_wires::rebuild $net $steps
puts "$layer plate of $name over eco_test_feed/A at $x $y"

write_db $::env(BLOCKED_DB)

# ----------------------------------------------------------------------------
# damage_database.tcl
# Placed database with one macro rotated and one pin moved
# ----------------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Even macro of row 3 turned from MY to R0 in place
set macro [$block findInst {u_tap_store.g_row\[3\].u_even.u_macro}]
if {$macro eq "NULL"} {
  error "macro of row 3 not found"
}
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
puts "rotated [$macro getName] to [$macro getOrient]"

# scan_en moved from the west edge to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
odb::dbBox_destroy $pin_box
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $centre [expr {[$die yMax] - $width}] [expr {$centre + $height}] [$die yMax]
puts "moved scan_en to the north edge"

write_db $::env(DAMAGED_DB)

# ----------------------------------------------------------------------------
# widen_straps.tcl
# Power grid database with every M6 and M7 strap made wider
# ----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Each strap gets a copy 2 um wide on its own centre line
set width [expr {2 * $dbu}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        lappend boxes $box
      }
    }
  }
  set wider [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $wider $layer [$box xMin] [expr {$centre - $width / 2}] \
        [$box xMax] [expr {$centre + $width / 2}] STRIPE
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbSBox_create $wider $layer [expr {$centre - $width / 2}] [$box yMin] \
        [expr {$centre + $width / 2}] [$box yMax] STRIPE
    }
    incr count
  }
  puts "widened $count $net_name straps to 2 um"
}

write_db $::env(DAMAGED_DB)

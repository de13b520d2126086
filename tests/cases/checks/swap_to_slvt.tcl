# ----------------------------------------------------------------------------
# swap_to_slvt.tcl
# Placed database with every RVT cell swapped to SLVT
# ----------------------------------------------------------------------------

read_db $::env(DB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} faster]} {
    continue
  }
  set master [$db findMaster $faster]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells from RVT to SLVT"

write_db $::env(DAMAGED_DB)

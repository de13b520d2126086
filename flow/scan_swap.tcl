# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flop by its scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

lassign $::env(TIE_LOW) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]

# ============================================================================
# Swap
# ============================================================================

# SDFH has the drive and Vt of the DFFHQN it replaces, and only QN as well.
# The chains are stitched after placement: until then scan enable and scan
# input of each flop are tied low by a tie cell of its own.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      error "flop [$inst getName] of type $master_name has no scan twin"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_tie_net_$swapped]
  [$tie findITerm $tie_port] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net

  incr swapped
}

puts "Scan swap: $swapped flops replaced"
if {$swapped == 0} {
  error "no flop was swapped"
}

report_design_area
write_stage scan

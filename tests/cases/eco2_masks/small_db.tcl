# ----------------------------------------------------------------------------
# small_db.tcl
# Small placed database for the digest cases
# ----------------------------------------------------------------------------

foreach name {KIT_DIR SMALL_DB} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip small_base]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 4320 1080]

# Two rows of 80 sites, the upper one flipped
set site [lindex [[$db findLib asap7sc7p5t_28_R_1x_220121a] getSites] 0]
odb::dbRow_create $block row_0 $site 0 0 R0 HORIZONTAL 80 54
odb::dbRow_create $block row_1 $site 0 270 MX HORIZONTAL 80 54

# Name, master, x and y in database units, orientation, status
set cells {
  u_regs/ctrl_reg SDFHx1_ASAP7_75t_R    216   0 R0 PLACED
  u_regs/decode   NAND2x1_ASAP7_75t_R  1620   0 R0 PLACED
  u_lane/inv      INVx2_ASAP7_75t_R    2160 270 MX PLACED
  spare_small_nand2_0 NAND2x1_ASAP7_75t_R 2700 270 MX PLACED
  spare_small_tie TIELOx1_ASAP7_75t_R  3240   0 R0 PLACED
  TAP_0           TAPCELL_ASAP7_75t_L     0   0 R0 LOCKED
  TAP_1           TAPCELL_ASAP7_75t_L     0 270 MX LOCKED
  FILLER_0_1      FILLER_ASAP7_75t_R   2052   0 R0 PLACED
  FILLER_1_1      FILLERxp5_ASAP7_75t_R 3132 270 MX PLACED
  FILLER_0_2      DECAPx2_ASAP7_75t_R  2268   0 R0 PLACED
}
foreach {name master_name x y orient status} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name in the kit's LEF"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
write_db $::env(SMALL_DB)
puts "Small database: [llength [$block getInsts]] instances written to $::env(SMALL_DB)"

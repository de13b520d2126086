# ----------------------------------------------------------------------------
# sample_edit.tcl
# Sample ECO edit on the release's routed database
# ----------------------------------------------------------------------------

# Three cells are added next to the register-file read flops on reg_clk: a
# scan flop on clknet_leaf_6_reg_clk stitched ahead of reg_rdata[8], a buffer
# that feeds its data pin from reg_rdata[9]'s data net, and a buffer inserted
# ahead of reg_rdata[0]'s data pin. Every existing cell stays where it is.

foreach name {ECO_SOURCE_DB ECO_EDIT_DIR} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set output_dir $::env(ECO_EDIT_DIR)
file mkdir $output_dir

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc new_cell {master_name inst_name near_inst} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $inst_name]
  $inst setLocation {*}[$near_inst getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# ============================================================================
# Fill out, existing cells locked
# ============================================================================

remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ============================================================================
# New cells and connections
# ============================================================================

set flop_0 [find_inst {u_regs.reg_rdata\[0\]_reg}]
set flop_8 [find_inst {u_regs.reg_rdata\[8\]_reg}]
set flop_9 [find_inst {u_regs.reg_rdata\[9\]_reg}]

set touched {}

# Scan flop on the reg_clk leaf, its data from a buffer
set flop [new_cell SDFHx1_ASAP7_75t_L eco_test_flop $flop_8]
set feed [new_cell BUFx2_ASAP7_75t_L eco_test_feed $flop_9]
set data_net [new_net eco_test_data]
set chain_net [new_net eco_test_chain]

set clock_net [find_net clknet_leaf_6_reg_clk]
[$flop findITerm CLK] connect $clock_net
set enable_net [[$flop_8 findITerm SE] getNet]
[$flop findITerm SE] connect $enable_net
[$feed findITerm A] connect [[$flop_9 findITerm D] getNet]
[$feed findITerm Y] connect $data_net
[$flop findITerm D] connect $data_net
lappend touched $clock_net $enable_net [[$flop_9 findITerm D] getNet] $data_net

# Stitched ahead of reg_rdata[8]: the new flop takes over its scan input
set scan_input [$flop_8 findITerm SI]
set link_net [$scan_input getNet]
$scan_input disconnect
$scan_input connect $chain_net
[$flop findITerm SI] connect $link_net
[$flop findITerm QN] connect $chain_net
lappend touched $link_net $chain_net

# Buffer ahead of reg_rdata[0]'s data pin
set delay [new_cell BUFx2_ASAP7_75t_L eco_test_delay $flop_0]
set added [list $flop $feed $delay]
set old_data [[$flop_0 findITerm D] getNet]
set new_data [new_net eco_test_delayed]
[$flop_0 findITerm D] disconnect
[$flop_0 findITerm D] connect $new_data
[$delay findITerm A] connect $old_data
[$delay findITerm Y] connect $new_data
lappend touched $old_data $new_data

# The large edit adds a buffer ahead of fourteen more read flops, as hold
# repair would, and routes the NDR root net of reg_clk again as well
if {[info exists ::env(ECO_SAMPLE_SIZE)] && $::env(ECO_SAMPLE_SIZE) eq "large"} {
  foreach bit {1 2 3 4 5 6 7 10 11 12 13 14 15 16} {
    set target [find_inst "u_regs.reg_rdata\\\[$bit\\\]_reg"]
    set buffer [new_cell BUFx2_ASAP7_75t_L eco_test_hold_$bit $target]
    set old_data [[$target findITerm D] getNet]
    set new_data [new_net eco_test_hold_net_$bit]
    [$target findITerm D] disconnect
    [$target findITerm D] connect $new_data
    [$buffer findITerm A] connect $old_data
    [$buffer findITerm Y] connect $new_data
    lappend touched $old_data $new_data
    lappend added $buffer
  }
  lappend touched [find_net clknet_0_reg_clk]
}

global_connect

# ============================================================================
# Legalisation of the new cells
# ============================================================================

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  puts "[$inst getName] at [$inst getLocation]"
}

# ============================================================================
# Old wires of the touched nets removed
# ============================================================================

set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set channel [open $output_dir/touched_nets.txt w]
puts $channel [join [lsort -unique $names] \n]
close $channel
write_db $output_dir/$::env(DESIGN).odb

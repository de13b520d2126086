# ----------------------------------------------------------------------------
# eco1_edit.tcl
# ECO 1 logic patch, placement and scan on release 1.1
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_leaves.tcl

foreach name {RELEASE_DB RELEASE_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or does not exist"
  }
}

set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $build_dir/edit
file mkdir $output_dir

# ============================================================================
# Start state
# ============================================================================

# Fill and decap cells come out and are placed again by the fill stage
remove_fillers

set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set touched {}
set added {}

# The database escapes the brackets of bus bits in instance names, and the
# chain description does not
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# A new cell starts at the location of the instance it serves, and the
# detailed placer moves it to the nearest free sites
proc new_cell {name master_name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name not found"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [[find_inst $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# ============================================================================
# Existing terms
# ============================================================================

# Port ready (ready & synchronized tap reset) ahead of the two ready outputs
set port_ready [pin_net u_tap_update.cell_456 Y]

# Register port decode, all from reg_addr and the acknowledge: a read accepted
# outside reset, and the ID (0x000) and STATUS (0x004) addresses
set read_accept [pin_net u_regs.cell_315 Y]
set id_select [pin_net u_regs.cell_301 Y]
set status_select [pin_net u_regs.cell_210 Y]

foreach {net expected} [list $port_ready NOR2x1 $read_accept AND2x2 $id_select AND3x1 $status_select AND3x1] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match ${expected}_* $driver]} {
    error "[$net getName] is driven by $driver, not by the $expected that the patch expects"
  }
}

set data_0 [pin_net {u_regs.reg_rdata[0]_reg} D]
set data_8 [pin_net {u_regs.reg_rdata[8]_reg} D]
set data_9 [pin_net {u_regs.reg_rdata[9]_reg} D]

# ============================================================================
# Tap busy register (tap_clk)
# ============================================================================

set busy_next [new_net u_tap_update.tap_busy_next]
set busy_inverted [new_net u_tap_update.tap_busy_inverted]
set busy [new_net u_tap_update.tap_busy]

set cell [new_cell u_tap_update.eco1_cell_0 INVx1_ASAP7_75t_R u_tap_update.cell_456]
attach $cell A $port_ready
attach $cell Y $busy_next

set busy_register [new_cell u_tap_update.tap_busy_reg SDFHx1_ASAP7_75t_L u_tap_update.cell_456]
attach $busy_register D $busy_next
attach $busy_register QN $busy_inverted

# The flop has only QN, so one inverter restores the level that crosses
set cell [new_cell u_tap_update.eco1_cell_1 INVx2_ASAP7_75t_R u_tap_update.cell_456]
attach $cell A $busy_inverted
attach $cell Y $busy

# ============================================================================
# Synchronizer (reg_clk)
# ============================================================================

set stage_1_inverted [new_net u_regs.u_busy_sync.stage_1_inverted]
set stage_1 [new_net u_regs.u_busy_sync.stage_1]
set stage_2_inverted [new_net u_regs.u_busy_sync.data_out_inverted]
set busy_sync [new_net u_regs.tap_busy_sync]

set stage_1_register [new_cell u_regs.u_busy_sync.stage_1_reg SDFHx1_ASAP7_75t_L {u_regs.reg_rdata[0]_reg}]
attach $stage_1_register D $busy
attach $stage_1_register QN $stage_1_inverted

set cell [new_cell u_regs.u_busy_sync.cell_1 INVx1_ASAP7_75t_R {u_regs.reg_rdata[0]_reg}]
attach $cell A $stage_1_inverted
attach $cell Y $stage_1

set stage_2_register [new_cell u_regs.u_busy_sync.data_out_reg SDFHx1_ASAP7_75t_L {u_regs.reg_rdata[0]_reg}]
attach $stage_2_register D $stage_1
attach $stage_2_register QN $stage_2_inverted

set cell [new_cell u_regs.u_busy_sync.cell_0 INVx1_ASAP7_75t_R {u_regs.reg_rdata[0]_reg}]
attach $cell A $stage_2_inverted
attach $cell Y $busy_sync

# ============================================================================
# Read data bits 0, 8 and 9
# ============================================================================

# Bit 0 reads the synchronized flag on a STATUS read. Release 1.1 gave 0
# there, so the old term is ORed in unchanged.
set data_0_new [new_net u_regs.eco1_read_data_0]
set cell [new_cell u_regs.eco1_cell_0 AO31x2_ASAP7_75t_R {u_regs.reg_rdata[0]_reg}]
attach $cell A1 $status_select
attach $cell A2 $read_accept
attach $cell A3 $busy_sync
attach $cell B $data_0
attach $cell Y $data_0_new
attach [find_inst {u_regs.reg_rdata[0]_reg}] D $data_0_new

# The ID revision goes from 0x01 to 0x02: bit 8 is cleared and bit 9 set on
# an ID read
set id_read_n [new_net u_regs.eco1_id_read_n]
set cell [new_cell u_regs.eco1_cell_1 NAND2x1_ASAP7_75t_R {u_regs.reg_rdata[8]_reg}]
attach $cell A $id_select
attach $cell B $read_accept
attach $cell Y $id_read_n

set data_8_new [new_net u_regs.eco1_read_data_8]
set cell [new_cell u_regs.eco1_cell_2 AND2x2_ASAP7_75t_R {u_regs.reg_rdata[8]_reg}]
attach $cell A $data_8
attach $cell B $id_read_n
attach $cell Y $data_8_new
attach [find_inst {u_regs.reg_rdata[8]_reg}] D $data_8_new

set data_9_new [new_net u_regs.eco1_read_data_9]
set cell [new_cell u_regs.eco1_cell_3 AO21x1_ASAP7_75t_R {u_regs.reg_rdata[9]_reg}]
attach $cell A1 $id_select
attach $cell A2 $read_accept
attach $cell B $data_9
attach $cell Y $data_9_new
attach [find_inst {u_regs.reg_rdata[9]_reg}] D $data_9_new

# ============================================================================
# Clock pins on ungated leaves
# ============================================================================

# Nets reached from the clock port through buffers and inverters only, so no
# clock gate lies between the port and any of their sinks
proc ungated_clock_nets {clock_name} {
  set port [[ord::get_db_block] findBTerm $clock_name]
  set frontier [list [$port getNet]]
  set nets {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [clock_sink_master $master] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc centre_distance {inst iterm} {
  set box [$inst getBBox]
  lassign [iterm_centre $iterm] x y
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# The leaf net of the clock whose driver lies nearest to the cell, among
# nets that already clock registers
proc nearest_leaf {clock_name inst} {
  set best ""
  set best_distance 0
  foreach net [ungated_clock_nets $clock_name] {
    if {[llength [clock_leaf_loads $net]] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set distance [centre_distance $inst $iterm]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $clock_name found"
  }
  puts [format "ECO 1: %s clocked from %s, driver %.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $best
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Every start cell is locked, so only the new ones move
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose

set tap_leaf [nearest_leaf tap_clk $busy_register]
set reg_leaf [nearest_leaf reg_clk $stage_1_register]
attach $busy_register CLK $tap_leaf
attach $stage_1_register CLK $reg_leaf
attach $stage_2_register CLK $reg_leaf

# ============================================================================
# Scan chains
# ============================================================================

# Chain description of release 1.1: a header line per chain, then its flops
# from scan_in
set chains {}
set chain_info {}
set chain_file [open $::env(RELEASE_CHAINS)]
set header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\d+) (\S+) (\S+)$} $line -> number clock length inversion scan_in scan_out]} {
    set chain $number
    dict set chain_info $chain [list $clock $scan_in $scan_out]
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict lappend chains $chain $flop
  } else {
    error "unread line in $::env(RELEASE_CHAINS): $line"
  }
}
close $chain_file

# The new flops follow the nearest member of their chain on the same leaf
# net. A first synchronizer stage is never taken, so that its second stage
# still follows it.
proc plain_name {inst} {
  string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]
}

proc scan_neighbour {flops leaf inst} {
  set best ""
  set best_distance 0
  foreach iterm [clock_leaf_loads $leaf] {
    set name [plain_name [$iterm getInst]]
    if {$iterm eq [$inst findITerm CLK] || [string match *stage_1_reg $name] || [lsearch -exact $flops $name] < 0} {
      continue
    }
    set distance [centre_distance $inst $iterm]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop on [$leaf getName] to follow"
  }
  return $best
}

proc scan_enable_net {flop_name} {
  [[find_inst $flop_name] findITerm SE] getNet
}

proc chain_of {flop_name} {
  dict for {chain flops} $::chains {
    if {[lsearch -exact $flops $flop_name] >= 0} {
      return $chain
    }
  }
  error "$flop_name is on no chain"
}

# The first new flop takes the scan input that the next flop had, and the
# next flop takes the last new flop's output
foreach {inst leaf} [list $busy_register $tap_leaf $stage_1_register $reg_leaf] {
  set group [expr {$inst eq $busy_register ? [list $busy_register] : [list $stage_1_register $stage_2_register]}]
  set neighbour [scan_neighbour [concat {*}[dict values $chains]] $leaf $inst]
  set chain [chain_of $neighbour]
  foreach flop $group {
    attach $flop SE [scan_enable_net $neighbour]
  }
  set flops [dict get $chains $chain]
  set next_name [lindex $flops [expr {[lsearch -exact $flops $neighbour] + 1}]]
  if {$next_name eq ""} {
    error "chain $chain: $neighbour is the last flop, which the patch does not handle"
  }
  set previous [[[find_inst $next_name] findITerm SI] getNet]
  foreach flop $group {
    attach $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
  }
  attach [find_inst $next_name] SI $previous
  dict set chains $chain [linsert $flops [expr {[lsearch -exact $flops $neighbour] + 1}] \
    {*}[lmap flop $group {plain_name $flop}]]
  puts "ECO 1: chain $chain takes [join [lmap flop $group {$flop getName}] {, }] after $neighbour, ahead of $next_name"
}

# Each chain inverts once per flop, since the scan flops have only QN
set chain_file [open $output_dir/scan_chains.txt w]
puts $chain_file $header
dict for {chain flops} $chains {
  lassign [dict get $chain_info $chain] clock scan_in scan_out
  set length [llength $flops]
  puts $chain_file "chain $chain $clock $length [expr {$length % 2}] $scan_in $scan_out"
  foreach flop $flops {
    puts $chain_file "  $flop"
  }
  puts "Scan: chain $chain on $clock, $length flops"
}
close $chain_file

# ============================================================================
# Touched nets and outputs
# ============================================================================

# Wires of every net whose pins changed are removed, so that the route
# stage routes exactly these nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $output_dir/touched_nets.txt w]
foreach net [lsort [lmap net $touched {$net getName}]] {
  puts $touched_file $net
}
close $touched_file

set added_file [open $output_dir/added_cells.txt w]
foreach inst $added {
  puts $added_file [$inst getName]
}
close $added_file

set counts {}
foreach inst $added {
  dict incr counts [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}
puts "ECO 1: [llength $added] cells added ([join [lmap {master count} $counts {format "%d %s" $count $master}] {, }]),\
 [llength $touched] nets touched"

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
global_connect
write_db $output_dir/$design.odb
write_verilog -remove_cells $physical_only $output_dir/$design.v

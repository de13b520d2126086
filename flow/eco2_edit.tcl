# ----------------------------------------------------------------------------
# eco2_edit.tcl
# ECO 2 netlist edit on the spares of release 1.3
# ----------------------------------------------------------------------------

# Only spares of the spare table are used. No cell is created, placed,
# moved, resized or removed, fill and decap included: each new gate takes the
# nearest free spare of its master, its used inputs leave the tie net, and
# unused inputs stay tied.

source flow/common.tcl

foreach name {RELEASE_DB RELEASE_CHAINS SPARE_TABLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or does not exist"
  }
}

read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $build_dir/edit
file mkdir $output_dir

set touched {}
set causes [dict create]
set taken {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc plain_name {inst} {
  string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Existing nets are found from a pin and checked against the driver that the
# patch was written for
proc existing_net {inst_name pin expected} {
  set net [pin_net $inst_name $pin]
  if {![string match ${expected}_* [driver_master $net]]} {
    error "[$net getName] is driven by [driver_master $net], not by the $expected that the patch expects"
  }
  return $net
}

proc touch {net cause} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
    dict set ::causes [$net getName] $cause
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# ============================================================================
# Spare table
# ============================================================================

set spares [dict create]
set groups [dict create]
set channel [open $::env(SPARE_TABLE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^group (\S+) (\S+) (\S+) (\S+)(.*)$} $line -> group kind x y rest]} {
    set leaf ""
    regexp {leaf (\S+),} $rest -> leaf
    dict set groups $group [list $kind $x $y $leaf]
  } elseif {[regexp {^  (\S+) (\S+) (\S+)$} $line -> name role master]} {
    dict set spares $name [list $group $role $master]
  } else {
    error "unread line in $::env(SPARE_TABLE): $line"
  }
}
close $channel
puts "ECO 2: [dict size $spares] spares in [dict size $groups] groups"

proc spare_group {name} {
  lindex [dict get $::spares $name] 0
}

proc tie_net {inst} {
  set net [[ord::get_db_block] findNet "spare_[spare_group [$inst getName]]_low"]
  if {$net eq "NULL"} {
    error "tie net of [$inst getName] not found"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance from a spare to the placed pins of the nets it will join
proc pin_distance {inst nets} {
  lassign [inst_centre $inst] x y
  set total 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] px py
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
      incr count
    }
  }
  if {$count == 0} {
    error "no placed pin to measure [$inst getName] against"
  }
  return [expr {double($total) / $count}]
}

set taken_insts {}

# The nearest free spare of a master to the pins of its nets, among groups
# of the given kinds
proc nearest_spare {master kinds nets {pattern *}} {
  set best ""
  set best_distance 0
  dict for {name info} $::spares {
    lassign $info group role spare_master
    if {$spare_master ne $master || [lindex [dict get $::groups $group] 0] ni $kinds ||
        ![string match $pattern $group]} {
      continue
    }
    set inst [find_inst $name]
    if {[lsearch -exact $::taken_insts $inst] >= 0} {
      continue
    }
    set distance [pin_distance $inst $nets]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master left in groups of kind [join $kinds {, }]"
  }
  return $best
}

# A spare is taken: dont_touch is cleared and each used pin leaves its tie
# net for the given net
proc take_spare {function inst connections} {
  $inst setDoNotTouch 0
  lappend ::taken_insts $inst
  set nets {}
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old ne [tie_net $inst]} {
        error "[$inst getName]/$pin is on [$old getName], not on its tie net"
      }
      touch $old tie
      $iterm disconnect
    }
    $iterm connect $net
    touch $net fix
    lappend nets $net
  }
  lassign [inst_centre $inst] x y
  set distance [pin_distance $inst $nets]
  lappend ::taken [list [plain_name $inst] [[$inst getMaster] getName] [spare_group [$inst getName]] \
    $function [format %.1f [expr {$distance / double($::dbu)}]]]
  puts [format "ECO 2: %-28s %-34s %-20s mean pin distance %.1f um" $function [plain_name $inst] \
    [spare_group [$inst getName]] [expr {$distance / double($::dbu)}]]
  return $inst
}

proc gate {function master kinds connections} {
  set nets {}
  foreach {pin net} $connections {
    if {[llength [$net getITerms]] > 0} {
      lappend nets $net
    }
  }
  take_spare $function [nearest_spare $master $kinds $nets] $connections
}

# An existing load moves from one net to another
proc rewire {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet] fix
  $iterm disconnect
  $iterm connect $net
  touch $net fix
}

# ============================================================================
# Existing terms
# ============================================================================

# An existing net that gains a load is routed again on M2 to M4 and loses
# any old wire above M4, which adds masks. Where a net of the same signal
# stays below M5 it is taken instead: the low address bits' decode ahead of
# its buffer, and a copy of reg_addr[3] inverted back from its inverter, since
# the buffered reg_addr[3] runs on M5 and M6 from the east edge.
proc wire_layers {net} {
  set layers {}
  if {[$net getWire] eq "NULL"} {
    return $layers
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

proc below_top_layer {net} {
  set top [[[ord::get_db_tech] findLayer $::env(ECO2_TOP_LAYER)] getRoutingLevel]
  foreach name [wire_layers $net] {
    if {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top} {
      return 0
    }
  }
  return 1
}

# Register port decode: address fields that are zero, the two address bits
# of CONTROL, the write and read accepts, the data bit and the reset
set address_3_n [existing_net u_regs.cell_208 Y INVx1]
set address_2 [existing_net u_regs.cell_37 A BUFx2]
set high_zero [existing_net u_regs.cell_210 A BUFx2]
set middle_zero [existing_net u_regs.cell_210 B AND3x1]
set low_zero [existing_net u_regs.cell_38 Y NOR2x1]
set write_accept [existing_net u_regs.cell_1117 B NOR2x1]
set write_bit_0 [existing_net u_regs.cell_1118 A2 AND2x2]
set read_accept [existing_net u_regs.cell_315 Y AND2x2]
set register_reset [existing_net u_regs.cell_1118 B INVx1]
set id_select [existing_net u_regs.cell_301 Y AND3x1]
set data_0 [existing_net {u_regs.reg_rdata[0]_reg} D AO31x2]
set data_8 [existing_net {u_regs.reg_rdata[8]_reg} D AND2x2]

set buffer [[driver_inst [[[driver_inst $address_3_n] findITerm A] getNet]] findITerm A]
if {[[$buffer getNet] getName] ne {reg_addr[3]}} {
  error "[$address_3_n getName] does not invert reg_addr[3]"
}
set buffer [[driver_inst $address_2] findITerm A]
if {[[$buffer getNet] getName] ne {reg_addr[2]}} {
  error "[$address_2 getName] does not buffer reg_addr[2]"
}
foreach net [list $address_3_n $address_2 $high_zero $middle_zero $low_zero] {
  if {![below_top_layer $net]} {
    error "[$net getName] has wires above $::env(ECO2_TOP_LAYER)"
  }
}

# ============================================================================
# CONTROL register (reg_clk)
# ============================================================================

set rf_kinds {register_file grid channel input tap_write}

set address_3 [new_net u_regs.eco2_address_3]
gate address_3 INVx2_ASAP7_75t_R $rf_kinds [list A $address_3_n Y $address_3]

set n_address [new_net u_regs.eco2_control_bits_n]
gate control_bits NAND2x1_ASAP7_75t_R $rf_kinds [list A $address_3 B $address_2 Y $n_address]

set n_range [new_net u_regs.eco2_control_range_n]
gate control_range NAND2x1_ASAP7_75t_R $rf_kinds [list A $high_zero B $middle_zero Y $n_range]

set upper_select [new_net u_regs.eco2_control_upper]
gate control_upper NOR2x1_ASAP7_75t_R $rf_kinds [list A $n_address B $n_range Y $upper_select]

set select_n [new_net u_regs.eco2_control_select_n]
gate control_select_n NAND2x1_ASAP7_75t_R $rf_kinds [list A $upper_select B $low_zero Y $select_n]

set select [new_net u_regs.eco2_control_select]
gate control_select INVx2_ASAP7_75t_R $rf_kinds [list A $select_n Y $select]

set write_n [new_net u_regs.eco2_control_write_n]
gate control_write_n NAND2x1_ASAP7_75t_R $rf_kinds [list A $select B $write_accept Y $write_n]

# The register's D input: reset wins, then a CONTROL write, else hold
set mute_n [new_net u_regs.out_mute_n]
set mute [new_net u_regs.out_mute]
set next_n [new_net u_regs.eco2_out_mute_next_n]
set next [new_net u_regs.eco2_out_mute_next]
gate out_mute_mux AOI22x1_ASAP7_75t_R $rf_kinds \
  [list A1 $select A2 $write_bit_0 B1 $write_n B2 $mute Y $next_n]
gate out_mute_reset NOR2x1_ASAP7_75t_R $rf_kinds [list A $next_n B $register_reset Y $next]

# The register comes from the reg_clk leaf pair nearest its pins
set mute_register [nearest_spare SDFHx1_ASAP7_75t_R leaf [list $next] leaf_reg_clk_*]
take_spare out_mute_register $mute_register [list D $next QN $mute_n]
gate out_mute_level INVx2_ASAP7_75t_R $rf_kinds [list A $mute_n Y $mute]

# ============================================================================
# Read data bits 0 and 8
# ============================================================================

set control_read [new_net u_regs.eco2_control_read]
gate control_read NOR2x1_ASAP7_75t_R $rf_kinds [list A $select_n B $mute_n Y $control_read]

set data_0_new [new_net u_regs.eco2_read_data_0]
gate read_data_0 AO21x1_ASAP7_75t_R $rf_kinds [list A1 $read_accept A2 $control_read B $data_0 Y $data_0_new]
rewire {u_regs.reg_rdata[0]_reg} D $data_0_new

# The ID revision goes from 0x02 to 0x03: bit 8 is set on an ID read
set data_8_new [new_net u_regs.eco2_read_data_8]
gate read_data_8 AO21x1_ASAP7_75t_R $rf_kinds [list A1 $id_select A2 $read_accept B $data_8 Y $data_8_new]
rewire {u_regs.reg_rdata[8]_reg} D $data_8_new

# ============================================================================
# Synchronizer (dsp_clk) and the valid masks
# ============================================================================

# Lanes' valid output registers and the inverted reset on their D gates
set valid_registers {g_row[3].g_lane[0].u_mac.valid_out_reg g_row[4].g_lane[1].u_mac.valid_out_reg}
set valid_gates {}
foreach register $valid_registers {
  set d_net [existing_net $register D NOR2x1]
  set d_gate [plain_name [driver_inst $d_net]]
  set reset_n [existing_net $d_gate B INVx1]
  lappend valid_gates $d_gate [[[driver_inst $reset_n] findITerm A] getNet]
}

# Both lanes' reset nets buffer the same synchronized dsp reset. A lane whose
# own copy has wires above the top layer takes the other lane's.
set lane_resets [lmap {gate reset} $valid_gates {set reset}]
set valid_gates [lmap {gate reset} $valid_gates {
  if {![below_top_layer $reset]} {
    set other ""
    foreach candidate $lane_resets {
      if {[below_top_layer $candidate]} {
        set other $candidate
      }
    }
    if {$other eq ""} {
      error "no lane reset net stays below $::env(ECO2_TOP_LAYER)"
    }
    if {[[driver_inst $reset] findITerm A] eq "NULL" ||
        [[[driver_inst $reset] findITerm A] getNet] ne [[[driver_inst $other] findITerm A] getNet]} {
      error "[$reset getName] and [$other getName] do not buffer the same net"
    }
    puts "ECO 2: $gate takes [$other getName] in place of [$reset getName], which has wires above $::env(ECO2_TOP_LAYER)"
    set reset $other
  }
  list $gate $reset
}]
set valid_gates [concat {*}$valid_gates]

# The leaf pair of the ungated dsp_clk leaf nearest the two valid registers
set middle_x 0
set middle_y 0
foreach register $valid_registers {
  lassign [inst_centre [find_inst $register]] x y
  set middle_x [expr {$middle_x + $x / 2}]
  set middle_y [expr {$middle_y + $y / 2}]
}
set sync_group ""
set sync_distance 0
dict for {group info} $groups {
  lassign $info kind x y leaf
  if {$kind ne "leaf" || ![string match leaf_dsp_clk_* $group]} {
    continue
  }
  set distance [expr {abs($x * $dbu - $middle_x) + abs($y * $dbu - $middle_y)}]
  if {$sync_group eq "" || $distance < $sync_distance} {
    set sync_group $group
    set sync_distance $distance
  }
}
puts [format "ECO 2: synchronizer from leaf pair %s, %.1f um from the valid registers' midpoint" $sync_group \
  [expr {$sync_distance / double($dbu)}]]

set stage_1_n [new_net u_mute_sync.stage_1_n]
set stage_1 [new_net u_mute_sync.stage_1]
set sync_n [new_net out_mute_sync_n]
# The crossing runs about 165 um from the register file to the leaf pair.
# Spare buffers split it into spans of at most CROSSING_SPAN_UM, each taken
# nearest its even share of the straight line, so that the slew at the first
# stage stays under the library limit.
set stage_1_spare [find_inst spare_${sync_group}_flop_0]
lassign [inst_centre [driver_inst $mute]] start_x start_y
lassign [inst_centre $stage_1_spare] end_x end_y
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set spans [expr {int(ceil(double($length) / ($::env(CROSSING_SPAN_UM) * $dbu)))}]
set crossing $mute
for {set span 1} {$span < $spans} {incr span} {
  set x [expr {$start_x + ($end_x - $start_x) * $span / $spans}]
  set y [expr {$start_y + ($end_y - $start_y) * $span / $spans}]
  set best ""
  set best_distance 0
  dict for {name info} $spares {
    if {[lindex $info 2] ne "BUFx4f_ASAP7_75t_R" || [lsearch -exact $taken_insts [find_inst $name]] >= 0} {
      continue
    }
    lassign [inst_centre [find_inst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [find_inst $name]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare BUFx4f left for the crossing"
  }
  set next_net [new_net u_mute_sync.crossing_$span]
  take_spare mute_crossing_$span $best [list A $crossing Y $next_net]
  set crossing $next_net
}
puts [format "ECO 2: crossing of %.1f um in %d spans" [expr {$length / double($dbu)}] $spans]
set stage_1_register [take_spare mute_sync_stage_1 $stage_1_spare [list D $crossing QN $stage_1_n]]
gate mute_sync_level INVx2_ASAP7_75t_R {leaf grid channel} [list A $stage_1_n Y $stage_1]
set stage_2_register [take_spare mute_sync_stage_2 [find_inst spare_${sync_group}_flop_1] [list D $stage_1 QN $sync_n]]

# Each lane's valid D gate takes the reset and the mute through one NAND, so
# valid_out loads valid_e5 only outside reset and while unmuted
set lane 0
foreach {d_gate reset} $valid_gates {
  set mask [new_net eco2_valid_mask_$lane]
  gate valid_mask_$lane NAND2x1_ASAP7_75t_R {grid channel leaf} [list A $reset B $sync_n Y $mask]
  rewire $d_gate B $mask
  incr lane
}

# ============================================================================
# Clock pins
# ============================================================================

proc leaf_net {inst} {
  set group [spare_group [$inst getName]]
  set net [[ord::get_db_block] findNet [lindex [dict get $::groups $group] 3]]
  if {$net eq "NULL"} {
    error "leaf net of group $group not found"
  }
  return $net
}

set register_leaf [leaf_net $mute_register]
set dsp_leaf [leaf_net $stage_1_register]
foreach {inst leaf} [list $mute_register $register_leaf $stage_1_register $dsp_leaf $stage_2_register $dsp_leaf] {
  set iterm [$inst findITerm CLK]
  touch [$iterm getNet] tie
  $iterm disconnect
  $iterm connect $leaf
  touch $leaf clock
}

# ============================================================================
# Scan chains
# ============================================================================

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

proc chain_of {flop_name} {
  dict for {chain flops} $::chains {
    if {[lsearch -exact $flops $flop_name] >= 0} {
      return $chain
    }
  }
  return ""
}

# The nearest chained flop on the same leaf net is the neighbour. A first
# synchronizer stage is never taken, so that its second stage still follows.
proc scan_neighbour {leaf inst} {
  set best ""
  set best_distance 0
  lassign [inst_centre $inst] x y
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [plain_name [$iterm getInst]]
    if {[$iterm getInst] eq $inst || [string match *stage_1_reg $name] || [chain_of $name] eq ""} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chained flop on [$leaf getName] to follow"
  }
  return $best
}

# The new flops follow their neighbour, and the neighbour's successor takes
# the last new flop's output
set chain_links {}
foreach {group leaf} [list [list $mute_register] $register_leaf [list $stage_1_register $stage_2_register] $dsp_leaf] {
  set neighbour [scan_neighbour $leaf [lindex $group 0]]
  set chain [chain_of $neighbour]
  set flops [dict get $chains $chain]
  set position [lsearch -exact $flops $neighbour]
  set next_name [lindex $flops [expr {$position + 1}]]
  if {$next_name eq ""} {
    error "chain $chain: $neighbour is the last flop, which the edit does not handle"
  }
  set enable [pin_net $neighbour SE]
  set previous [pin_net $next_name SI]
  foreach flop $group {
    foreach pin {SE SI} net [list $enable $previous] {
      set iterm [$flop findITerm $pin]
      touch [$iterm getNet] tie
      $iterm disconnect
      $iterm connect $net
    }
    touch $enable scan
    touch $previous scan
    set previous [[$flop findITerm QN] getNet]
    lappend chain_links [$previous getName]
  }
  rewire $next_name SI $previous
  dict set chains $chain [linsert $flops [expr {$position + 1}] {*}[lmap flop $group {plain_name $flop}]]
  puts "ECO 2: chain $chain takes [join [lmap flop $group {plain_name $flop}] {, }] after $neighbour, ahead of $next_name"
}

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
# Lists and outputs
# ============================================================================

# Every net whose pins changed loses its wires, so that the route stage
# routes exactly the listed nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $output_dir/touched_nets.txt w]
foreach net [lsort [lmap net $touched {$net getName}]] {
  puts $channel "$net [dict get $causes $net]"
}
close $channel

set channel [open $output_dir/taken_spares.txt w]
puts $channel "# instance master group function mean_pin_distance_um"
foreach row $taken {
  puts $channel [join $row " "]
}
close $channel

set counts {}
foreach net $touched {
  dict incr counts [dict get $causes [$net getName]]
}
set masters {}
foreach row $taken {
  dict incr masters [regsub {_ASAP7_75t_.*$} [lindex $row 1] {}]
}
puts "ECO 2: [llength $taken] spares taken ([join [lmap {master count} $masters {format "%d %s" $count $master}] {, }]),\
 [llength $touched] nets touched ([join [lmap {cause count} $counts {format "%d %s" $count $cause}] {, }])"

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
write_db $output_dir/$design.odb
write_verilog -remove_cells $physical_only $output_dir/$design.v

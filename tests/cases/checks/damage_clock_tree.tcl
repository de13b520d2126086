# ----------------------------------------------------------------------------
# damage_clock_tree.tcl
# Clock tree database with two sinks moved off the tree
# ----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Net of the dsp_clk port, ahead of the root buffer
set root [[$block findBTerm dsp_clk] getNet]

# The register behind out_valid[0], found through the port buffers
set net [[$block findBTerm {out_valid[0]}] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "out_valid\[0\] has no driver"
  }
  set inst [$driver getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$clock_pin eq "NULL"} {
  error "no register found behind out_valid\[0\]"
}

# Output register clocked straight from the port
drop_wire [$clock_pin getNet]
drop_wire $root
$clock_pin disconnect
$clock_pin connect $root
puts "moved [$inst getName]/CLK onto [$root getName]"

# One macro read clock left open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set read_clock [$inst findITerm rclk]
    drop_wire [$read_clock getNet]
    $read_clock disconnect
    puts "disconnected [$inst getName]/rclk"
    break
  }
}

write_db $::env(DAMAGED_DB)

# ----------------------------------------------------------------------------
# taken_flop_tied.tcl
# ECO 2 database with a taken spare flop back on its tie net
# ----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]

# First flop of the taken list
set flop ""
set stream [open $::env(TAKEN)]
while {[gets $stream line] >= 0} {
  if {[regexp {^(spare_\S+_flop_\d+) } $line -> name]} {
    set flop [$block findInst $name]
    break
  }
}
close $stream
if {$flop eq "" || $flop eq "NULL"} {
  error "no taken spare flop of $::env(TAKEN) found in the database"
}

# Its clock pin goes back to the tie net of its group, as if the edit had
# left it there
regexp {^spare_(.*)_flop_\d+$} [$flop getName] -> group
set tie_net [$block findNet spare_${group}_low]
if {$tie_net eq "NULL"} {
  error "tie net of [$flop getName] not found"
}
set clock [$flop findITerm CLK]
set leaf [[$clock getNet] getName]
$clock disconnect
$clock connect $tie_net
puts "tied [$flop getName]/CLK from $leaf onto [$tie_net getName]"

write_db $::env(DAMAGED_DB)

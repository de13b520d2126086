# ----------------------------------------------------------------------------
# eco_route.tcl
# Incremental route of an ECO's touched nets
# ----------------------------------------------------------------------------

# The detailed router rips up neighbours and clock trunks on a routed
# database whatever their wire type, so every net off the touched list is
# held as special wires in a scratch session, and the new wires are rebuilt
# here. This session never extracts parasitics, which would drop the
# router's patch wires.

source flow/common.tcl
source scripts/eco_wires.tcl

foreach name {ECO_INPUT_DB ECO_TOUCHED_NETS ECO_OUTPUT_DIR} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set output_dir $::env(ECO_OUTPUT_DIR)
set scratch_dir $output_dir/scratch
file mkdir $scratch_dir
set start [clock milliseconds]

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# ============================================================================
# Touched nets
# ============================================================================

set touched {}
set channel [open $::env(ECO_TOUCHED_NETS)]
foreach line [split [read $channel] \n] {
  set name [lindex [split [string trim $line]] 0]
  if {$name eq "" || $name in $touched} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name does not exist"
  }
  if {[$net isSpecial]} {
    error "touched net $name is a special net"
  }
  lappend touched $name
}
close $channel
if {[llength $touched] == 0} {
  error "$::env(ECO_TOUCHED_NETS) lists no net"
}
puts "ECO route: [llength $touched] touched nets"

# ============================================================================
# Scratch session
# ============================================================================

write_def $scratch_dir/input.def

# A held net that blocks a touched pin is routed as well, in a new session.
# The first pass stops after ten iterations at most, since a short against
# held wires never clears; a clean route converges well before that.
set causes [dict create]
foreach name $touched {
  dict set causes $name touched
}

# A held wire over a pin of a touched net is a short that the router does
# not see, since it checks only its own new shapes. Such nets are routed too.
set overlaps [eco_wires::pin_overlaps [lmap name $touched {$block findNet $name}]]
dict for {name pins} $overlaps {
  dict set causes $name drc
  puts "ECO route: held net $name overlaps [join $pins {, }], routed as well"
}
puts "ECO route: pins of the touched nets checked against held wires ([elapsed])"

set first_pass [expr {min(10, $::env(DRT_ITERATIONS))}]
set ::env(ECO_SCRATCH_DIR) $scratch_dir
set ::env(ECO_ROUTE_ITERATIONS) $first_pass
set max_attempts 6
for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
  set channel [open $scratch_dir/route_nets.txt w]
  dict for {name cause} $causes {
    puts $channel [list $name $cause]
  }
  close $channel

  file delete $scratch_dir/result.txt
  set log $scratch_dir/scratch_$attempt.log
  if {[catch {exec openroad -no_init -no_splash -exit scripts/eco_route_scratch.tcl >& $log}]} {
    puts [exec tail -n 20 $log]
    error "scratch session $attempt failed, see $log"
  }
  set channel [open $scratch_dir/result.txt]
  set result [read $channel]
  close $channel
  set violations [dict get $result violations]
  if {[dict get $result status] eq "done"} {
    break
  }

  set added [dict get $result added]
  if {[llength $added] > 0} {
    foreach name $added {
      dict set causes $name [dict get $result cause]
    }
    set ::env(ECO_ROUTE_ITERATIONS) $first_pass
    puts "ECO route: attempt $attempt adds [llength $added] held nets ([dict get $result cause]):\
 [join $added {, }] ([elapsed])"
  } else {
    set ::env(ECO_ROUTE_ITERATIONS) $::env(DRT_ITERATIONS)
    puts "ECO route: attempt $attempt left $violations violations, routing again with\
 $::env(DRT_ITERATIONS) iterations ([elapsed])"
  }
}
if {$attempt > $max_attempts} {
  error "the ECO route did not finish in $max_attempts attempts"
}
puts "ECO route: scratch session $attempt done, $violations violations ([elapsed])"
if {$violations > 0} {
  error "the ECO route left $violations violations, see $scratch_dir/eco_route_drc.rpt"
}
if {[llength [dict get $result unrouted]] > 0} {
  error "nets left without wires: [join [dict get $result unrouted] {, }]"
}

# ============================================================================
# New wires spliced in
# ============================================================================

# Each wire is rebuilt from its saved steps and saved again, and the two must
# agree shape for shape
set channel [open $scratch_dir/wires.tcl]
set rebuilt 0
while {[gets $channel line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "routed net $name does not exist in the input database"
  }
  eco_wires::rebuild $net $steps
  lassign [eco_wires::save $net] - again
  if {[eco_wires::shape_steps $again] ne [eco_wires::shape_steps $steps]} {
    error "the rebuilt wire of $name differs from the routed one"
  }
  incr rebuilt
}
close $channel
puts "ECO route: wires of $rebuilt nets rebuilt ([elapsed])"

set channel [open $output_dir/rerouted_nets.txt w]
dict for {name cause} $causes {
  puts $channel "$name $cause"
}
close $channel
write_db $output_dir/$design.odb
puts "ECO route: $output_dir/$design.odb written ([elapsed])"

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose

set counts {}
set open_nets {}
set channel [open $output_dir/rerouted_nets.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line] name cause
  dict incr counts $cause
  lassign [eco_wires::check_connection [$block findNet $name]] open_pins floating
  if {[llength $open_pins] > 0 || $floating > 0} {
    lappend open_nets $name
    puts "ECO route: $name has [llength $open_pins] unconnected pins\
 ([join [lrange $open_pins 0 4] {, }]) and $floating floating shapes"
  }
}
close $channel
puts "ECO route: rerouted nets by cause: [join [lmap {cause count} $counts {format "%d %s" $count $cause}] {, }]"
if {[llength $open_nets] > 0} {
  error "[llength $open_nets] rerouted nets are not fully connected"
}

# A net that the edit created or changed but left off the list keeps no wire
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets with more than one pin have no wire: [join [lrange $unrouted 0 9] {, }]"
}

set overlaps [eco_wires::pin_overlaps [lmap name [dict keys $causes] {$block findNet $name}]]
if {[dict size $overlaps] > 0} {
  dict for {name pins} $overlaps {
    puts "ECO route: $name overlaps [join $pins {, }]"
  }
  error "[dict size $overlaps] held nets overlap pins of rerouted nets"
}

set antenna_nets [check_antennas -report_file $output_dir/antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see $output_dir/antenna.rpt"
}
puts "ECO route: every rerouted net connected, no held wire on its pins, no antenna violation ([elapsed])"

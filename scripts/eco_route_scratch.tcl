# ----------------------------------------------------------------------------
# eco_route_scratch.tcl
# Scratch ECO route session with untouched nets held
# ----------------------------------------------------------------------------

# Started by flow/eco_route.tcl once for each attempt, on a DEF of the ECO
# database. The database itself keeps the guides of the release's route, and
# on held nets those stop the router (DRT-0218). A second detailed_route in
# one session stops the same way on a net released after the first.

source scripts/eco_wires.tcl

foreach name {ECO_SCRATCH_DIR ECO_ROUTE_ITERATIONS THREADS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set scratch_dir $::env(ECO_SCRATCH_DIR)
set iterations $::env(ECO_ROUTE_ITERATIONS)
set start [clock milliseconds]

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $scratch_dir/input.def
set block [ord::get_db_block]

# ============================================================================
# Held and routed nets
# ============================================================================

# One net a line, with the reason that it is routed
set causes [dict create]
set channel [open $scratch_dir/route_nets.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 2} {
    dict set causes {*}$line
  }
}
close $channel

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $causes [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    eco_wires::hold_net $net
    incr held
  }
}
puts "ECO route: $held nets held as special wires, [dict size $causes] to route ([elapsed])"

proc write_result {result} {
  set channel [open $::scratch_dir/result.txt w]
  puts $channel $result
  close $channel
}

# ============================================================================
# Held nets at fault
# ============================================================================

# A pin of a routed net without access is blocked by held wires: the held
# signal nets with shapes within two M2 pitches of the pin are added
proc held_neighbours {iterm} {
  set margin [expr {2 * [[[ord::get_db_tech] findLayer M2] getPitch]}]
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] <= $x2 && $x1 <= [$sbox xMax] && [$sbox yMin] <= $y2 && $y1 <= [$sbox yMax]} {
          lappend nets [$net getName]
          break
        }
      }
      if {[lindex $nets end] eq [$net getName]} {
        break
      }
    }
  }
  return $nets
}

proc pin_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) } $log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $pin of DRT-1231 not found"
    }
    if {[dict exists $::causes [[$iterm getNet] getName]]} {
      lappend nets {*}[held_neighbours $iterm]
    } else {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

proc violation_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

# ============================================================================
# Global and detailed routing
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 100 -allow_congestion
puts "ECO route: global route done ([elapsed])"

# Held wires can block a touched pin in two ways. The router either stops
# with DRT-1231 on a pin that it cannot reach, or it reaches the pin through
# a held shape and the short stays, since held shapes never move. The held
# nets at fault are then handed back to be routed in the next attempt.
set report $scratch_dir/eco_route_drc.rpt
file delete $report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set added [pin_nets $log]
  if {[llength $added] == 0} {
    error "detailed route stopped without a DRT-1231 pin to add: $message"
  }
  puts "ECO route: detailed route stopped on pins without access, [llength $added] held nets added ([elapsed])"
  write_result [list status retry cause drt1231 added $added violations -1]
  exit
}

set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations after at most $iterations iterations ([elapsed])"
if {$violations > 0} {
  set added [violation_nets $report]
  if {[llength $added] > 0 || $iterations < $::env(DRT_ITERATIONS)} {
    write_result [list status retry cause drc added $added violations $violations]
    exit
  }
}

# ============================================================================
# New wires
# ============================================================================

set channel [open $scratch_dir/wires.tcl w]
set unrouted {}
dict for {name cause} $causes {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
  puts $channel [eco_wires::save $net]
}
close $channel

write_result [list status done violations $violations unrouted $unrouted]
puts "ECO route: scratch session done ([elapsed])"

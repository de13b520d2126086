# ----------------------------------------------------------------------------
# check_strap_share.tcl
# Share of M6 and M7 tracks under power straps
# ----------------------------------------------------------------------------

set share_limit_pct 25.0
set strap_layers    {M6 M7}

# A check that cannot run fails
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "STRAP SHARE FAIL: database not found (DB)"
  exit 1
}
read_db $::env(DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  puts "STRAP SHARE FAIL: the database has no supply nets"
  exit 1
}

# ============================================================================
# Tracks taken by straps
# ============================================================================

# A track is taken when a minimum-width wire on it would overlap a strap or
# come closer to it than the spacing that the strap's width requires. Short
# pieces under vias are not straps, so a wire counts only when it is at least
# ten times as long as wide. A track under a strap that stops short of the
# core's far end counts whole.
set failures 0
puts [format "%-6s %-10s %8s %8s %8s %8s %8s" layer direction straps width_um tracks taken share]

foreach layer_name $strap_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    puts "STRAP SHARE FAIL: layer $layer_name not in the technology"
    exit 1
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "STRAP SHARE FAIL: no track grid on $layer_name"
    exit 1
  }
  set direction [$layer getDirection]
  if {$direction eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set core_low [$core yMin]
    set core_high [$core yMax]
  } else {
    set tracks [$grid getGridX]
    set core_low [$core xMin]
    set core_high [$core xMax]
  }

  set bands {}
  set widths {}
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$direction eq "HORIZONTAL"} {
          set low [$box yMin]
          set high [$box yMax]
          set length [expr {[$box xMax] - [$box xMin]}]
        } else {
          set low [$box xMin]
          set high [$box xMax]
          set length [expr {[$box yMax] - [$box yMin]}]
        }
        if {$length < 10 * ($high - $low)} {
          continue
        }
        set spacing [$layer getSpacing [expr {$high - $low}] $length]
        set half_wire [expr {[$layer getWidth] / 2}]
        lappend bands [list [expr {$low - $spacing - $half_wire}] [expr {$high + $spacing + $half_wire}]]
        lappend widths [expr {$high - $low}]
      }
    }
  }
  set widths [lsort -integer -unique $widths]

  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $core_low || $track > $core_high} {
      continue
    }
    incr total
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
        incr taken
        break
      }
    }
  }
  if {$total == 0} {
    puts "STRAP SHARE FAIL: no $layer_name tracks inside the core"
    exit 1
  }
  if {[llength $bands] == 0} {
    puts "STRAP SHARE FAIL: no power straps on $layer_name"
    exit 1
  }

  set share [expr {100.0 * $taken / $total}]
  set width_text [join [lmap width $widths {format %.3f [expr {double($width) / $dbu}]}] /]
  puts [format "%-6s %-10s %8d %8s %8d %8d %7.1f%%" $layer_name [string tolower $direction] \
    [llength $bands] $width_text $total $taken $share]
  if {$share > $share_limit_pct} {
    puts [format "FAIL %s: straps take %.1f%% of the tracks, limit %.0f%%" $layer_name $share $share_limit_pct]
    incr failures
  }
}

if {$failures > 0} {
  puts "STRAP SHARE FAIL"
  exit 1
}
puts "STRAP SHARE PASS"

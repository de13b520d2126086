# ----------------------------------------------------------------------------
# eco_boxes.tcl
# Shapes of an ECO's cells and wires for the layout picture
# ----------------------------------------------------------------------------

foreach name {DB BOXES ADDED_CELLS REROUTED_NETS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(BOXES) w]

proc put_box {out kind x_min y_min x_max y_max} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x_min * $::scale}] [expr {$y_min * $::scale}] \
    [expr {$x_max * $::scale}] [expr {$y_max * $::scale}]]
}

proc read_names {file_name} {
  set stream [open $file_name]
  set names [lmap line [split [string trim [read $stream]] \n] {lindex $line 0}]
  close $stream
  return $names
}

set core [$block getCoreArea]
put_box $out core [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# Every other cell in grey, macros darker
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  put_box $out [expr {[$master isBlock] ? "macro" : "other"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Rerouted wires, then each new cell as a 3 um marker so that it shows at
# the picture's scale
foreach name [read_names $::env(REROUTED_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rerouted net $name not found"
  }
  # A tie net whose every load was taken keeps only its driver and no wire
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    error "rerouted net $name has no wire"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set box [$shape getBox]
        put_box $out eco_wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
# Spares of the base as small markers, when a spare table is given
if {[info exists ::env(SPARE_MAP)]} {
  set quarter [expr {round(0.75 / $scale)}]
  set stream [open $::env(SPARE_MAP)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^  (\S+) } $line -> name]} {
      set box [[$block findInst $name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      put_box $out spare [expr {$x - $quarter}] [expr {$y - $quarter}] [expr {$x + $quarter}] [expr {$y + $quarter}]
    }
  }
  close $stream
}

set half [expr {round(1.5 / $scale)}]
set count 0
foreach name [read_names $::env(ADDED_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name not found"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  put_box $out eco [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr count
}
close $out
puts "ECO boxes: $count new cells"

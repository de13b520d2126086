# ----------------------------------------------------------------------------
# eco_wires.tcl
# Net wires held as special wires, saved and rebuilt
# ----------------------------------------------------------------------------

namespace eval eco_wires {
  variable end_decode $::odb::dbWireDecoder_END_DECODE
}

# ============================================================================
# Holding a net
# ============================================================================

# Every shape of the net's wire becomes a special-wire box of exactly the
# same size, and the net turns special, so the router neither rips it up nor
# routes it again. Each path box carries its direction, from which the
# router takes the wire's width.
proc eco_wires::hold_net {net} {
  variable end_decode
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          set box [$shape getBox]
          add_box $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }

    # Patch rectangles sit at the last point of their path, on its layer
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end_decode} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
        add_box $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

proc eco_wires::add_box {swire layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dx > $dy || ($dx == $dy && [$layer getDirection] eq "HORIZONTAL")} {
    set direction $::odb::dbSBox_HORIZONTAL
  } else {
    set direction $::odb::dbSBox_VERTICAL
  }
  # The width side must be even for the router
  if {$direction == $::odb::dbSBox_HORIZONTAL && $dy % 2} {
    set direction $::odb::dbSBox_VERTICAL
  } elseif {$direction == $::odb::dbSBox_VERTICAL && $dx % 2} {
    set direction $::odb::dbSBox_HORIZONTAL
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $direction
}

# The decoder's own rectangle accessor is not wrapped, so the four offsets
# are read from the wire's data at the opcode
proc eco_wires::rect_deltas {wire index} {
  set deltas {}
  for {set offset 0} {$offset < 4} {incr offset} {
    lappend deltas [$wire getData [expr {$index + $offset}]]
  }
  return $deltas
}

# ============================================================================
# Saving and rebuilding a wire
# ============================================================================

# One list per net: its name, then one element per decoder step. Objects go
# by name, so that the wire can be rebuilt in another database.
proc eco_wires::save {net} {
  variable end_decode
  set wire [$net getWire]
  set steps {}
  if {$wire eq "NULL"} {
    return [list [$net getName] $steps]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $end_decode} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point $id {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point $id {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via $id [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[rect_deltas $wire $id]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
        lappend steps [list rule [$rule getName] [$rule isBlockRule]]
      }
  }
  return [list [$net getName] $steps]
}

proc eco_wires::find_rule {name block_rule layer} {
  if {$block_rule} {
    set rule [[ord::get_db_block] findNonDefaultRule $name]
  } else {
    set rule [[ord::get_db_tech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "non-default rule $name not found"
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "non-default rule $name has no rule for [$layer getName]"
  }
  return $layer_rule
}

proc eco_wires::find_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name not found"
  }
  return $layer
}

# A rule step right behind a path or junction sets that path's rule. The
# encoder repeats it behind later points by itself, so those are skipped.
proc eco_wires::rebuild {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $steps] == 0} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule_name ""
    if {[lindex $steps [expr {$index + 1}] 0] eq "rule" && [lindex $step 0] in {path junction short virtual}} {
      incr index
      lassign [lindex $steps $index] - rule_name block_rule
    }
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer_name type
        set layer [find_layer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [find_rule $rule_name $block_rule $layer]
        }
      }
      junction {
        lassign $step - junction type
        set start [lindex $steps [incr index]]
        if {[lindex $start 0] ne "point"} {
          error "[$net getName]: a junction is not followed by a point"
        }
        lassign $start - id x y extension
        set target $ids($junction)
        set ids($id) $target
        # The router writes disjoint paths only
        if {$rule_name ne ""} {
          error "[$net getName]: a junction with a non-default rule is not supported"
        }
        if {$extension ne ""} {
          $encoder newPathExt $target $extension $type
        } else {
          $encoder newPath $target $type
        }
      }
      short -
      virtual {
        lassign $step kind junction layer_name type
        set layer [find_layer $layer_name]
        set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule_name eq ""} {
          $encoder $command $ids($junction) $layer $type
        } else {
          $encoder $command $ids($junction) $layer $type [find_rule $rule_name $block_rule $layer]
        }
      }
      point {
        lassign $step - id x y extension
        if {$extension eq ""} {
          set ids($id) [$encoder addPoint $x $y]
        } else {
          set ids($id) [$encoder addPoint $x $y $extension]
        }
      }
      via {
        lassign $step - id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "[$net getName]: block via $name not found"
        }
        set ids($id) [$encoder addVia $via]
      }
      tech_via {
        lassign $step - id name
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "[$net getName]: via $name not found"
        }
        set ids($id) [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 end]
      }
      iterm {
        lassign $step - inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $encoder addITerm $iterm
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      rule {
      }
      default {
        error "[$net getName]: unknown wire step [lindex $step 0]"
      }
    }
  }
  $encoder end
}

# Steps without junction numbers, for comparing a rebuilt wire with its source
proc eco_wires::shape_steps {steps} {
  set result {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      point -
      via -
      tech_via {
        lappend result [lreplace $step 1 1]
      }
      junction -
      short -
      virtual {
        lappend result [lreplace $step 1 1]
      }
      default {
        lappend result $step
      }
    }
  }
  return $result
}

# ============================================================================
# Connection and pin checks
# ============================================================================

# The shapes of a wire, one list of {layer x1 y1 x2 y2} boxes for each
# segment, via and patch
proc eco_wires::wire_nodes {wire} {
  variable end_decode
  set nodes {}
  if {$wire eq "NULL"} {
    return $nodes
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set box [$shape getBox]
        lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend nodes $boxes
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $end_decode} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
      lappend nodes [list [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
  }
  return $nodes
}

# Range of a wire's path points. Its shapes reach beyond it by no more than
# half a wire width, a via's enclosure or a patch.
proc eco_wires::wire_extent {wire} {
  variable end_decode
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $end_decode} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Wires of other signal nets that overlap or touch a pin of the given nets.
# Returns a dictionary from each such net to the pins that it meets. Pin
# boxes are looked up in 1 um buckets.
proc eco_wires::pin_overlaps {nets} {
  set bucket 1000
  set buckets [dict create]
  set names {}
  set pin_boxes {}
  foreach net $nets {
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set box [list $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend pin_boxes $box
        for {set i [expr {[$rect xMin] / $bucket}]} {$i <= [$rect xMax] / $bucket} {incr i} {
          for {set j [expr {[$rect yMin] / $bucket}]} {$j <= [$rect yMax] / $bucket} {incr j} {
            dict lappend buckets $i,$j $box
          }
        }
      }
    }
  }
  set overlaps [dict create]
  if {[llength $pin_boxes] == 0} {
    return $overlaps
  }
  set left [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 3}]]
  set right [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 4}]]
  set top [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 5}]]

  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $names} {
      continue
    }
    set extent [wire_extent $wire]
    if {[llength $extent] == 0} {
      continue
    }
    lassign $extent x1 y1 x2 y2
    if {$x1 - $bucket > $right || $x2 + $bucket < $left || $y1 - $bucket > $top || $y2 + $bucket < $bottom} {
      continue
    }
    foreach boxes [wire_nodes $wire] {
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {$x1 > $right || $x2 < $left || $y1 > $top || $y2 < $bottom} {
          continue
        }
        for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
          for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            if {![dict exists $buckets $i,$j]} {
              continue
            }
            foreach pin_box [dict get $buckets $i,$j] {
              lassign $pin_box pin pin_layer px1 py1 px2 py2
              if {$layer eq $pin_layer && $x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
                if {![dict exists $overlaps [$net getName]] || $pin ni [dict get $overlaps [$net getName]]} {
                  dict lappend overlaps [$net getName] $pin
                }
              }
            }
          }
        }
      }
    }
  }
  return $overlaps
}

# Shapes of the net's wire and pins, each a node with its boxes as
# {layer x1 y1 x2 y2}. Nodes whose boxes overlap or abut on one layer are
# joined. Returns the pins outside the first pin's group and the number of
# wire shapes that reach no pin.
proc eco_wires::check_connection {net} {
  variable end_decode
  set nodes {}
  set kinds {}
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend nodes $boxes
    lappend kinds pin
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $boxes
    lappend kinds pin
    lappend pins [$bterm getName]
  }

  foreach boxes [wire_nodes [$net getWire]] {
    lappend nodes $boxes
    lappend kinds wire
  }

  # Sweep over the boxes in order of their left edge
  set entries {}
  set index 0
  foreach boxes $nodes {
    set parent($index) $index
    foreach box $boxes {
      lappend entries [list $index {*}$box]
    }
    incr index
  }
  set entries [lsort -integer -index 2 $entries]
  set count [llength $entries]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $entries $first] node layer x1 y1 x2 y2
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $entries $second] other other_layer ox1 oy1 ox2 oy2
      if {$ox1 > $x2} {
        break
      }
      if {$other_layer eq $layer && $oy1 <= $y2 && $y1 <= $oy2} {
        set root_a [find_root parent $node]
        set root_b [find_root parent $other]
        set parent($root_a) $root_b
      }
    }
  }

  set open_pins {}
  set floating 0
  if {[llength $pins] > 0} {
    set main [find_root parent 0]
    for {set node 0} {$node < [llength $nodes]} {incr node} {
      if {[find_root parent $node] != $main} {
        if {[lindex $kinds $node] eq "pin"} {
          lappend open_pins [lindex $pins $node]
        } else {
          incr floating
        }
      }
    }
  }
  return [list $open_pins $floating]
}

proc eco_wires::find_root {parent_name node} {
  upvar 1 $parent_name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

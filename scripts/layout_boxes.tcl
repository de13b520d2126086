# ----------------------------------------------------------------------------
# layout_boxes.tcl
# Instance and strap outlines of a database, for the picture
# ----------------------------------------------------------------------------

# Environment: DB (database), BOXES (output text file)
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(BOXES) w]

proc put_box {out kind box scale} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
    [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

put_box $out core [$block getCoreArea] $scale

# Units by instance name, clock tree and repair cells apart
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" $cell] || [string match "FILLER*" $cell] || [string match "DECAP*" $cell]} {
    continue
  } elseif {[string match "clkbuf*" $name] || [string match "clkload*" $name] || [string match "*clk*" [string tolower $name]] && [string match "BUF*" $cell]} {
    set kind clock
  } elseif {[string match "hold*" $name]} {
    set kind hold
  } elseif {[regexp {g_lane\\?\[0\\?\]} $name]} {
    set kind lane0
  } elseif {[regexp {g_lane\\?\[1\\?\]} $name]} {
    set kind lane1
  } elseif {[string match "u_input_stage*" $name] || [string match "u_bank_control*" $name]} {
    set kind input
  } elseif {[string match "u_tap_update*" $name]} {
    set kind tap
  } elseif {[string match "u_regs*" $name]} {
    set kind regs
  } else {
    set kind other
  }
  put_box $out $kind [$inst getBBox] $scale
}

# Top straps
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] eq "M7"} {
        put_box $out strap $sbox $scale
      }
    }
  }
}
close $out

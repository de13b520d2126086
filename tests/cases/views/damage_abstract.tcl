# ----------------------------------------------------------------------------
# damage_abstract.tcl
# Bad LEF abstract: pins off edge and layer, M8 shape, open M3
# ----------------------------------------------------------------------------

if {$argc != 2} {
  puts stderr "usage: tclsh damage_abstract.tcl ABSTRACT DAMAGED_ABSTRACT"
  exit 2
}
lassign $argv source target

set stream [open $source]
set lines [split [read $stream] \n]
close $stream

# in_data[0] moved 1 um into the block, tap_clk on M6, an M8 rectangle on
# VDD, and the M3 obstruction cut back to the west half of the block
set kept {}
set pin ""
set section ""
set layer ""
set done {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin ; set pin [lindex $words 1] }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
  }
  if {$section eq "pin" && $pin eq "in_data\[0\]" && [lindex $words 0] eq "RECT" && "moved" ni $done} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set line [format "        RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 - 1.0}] $x1 [expr {$y1 - 1.0}]]
    lappend done moved
  }
  if {$section eq "pin" && $pin eq "tap_clk" && [lindex $words 0] eq "LAYER" && "layer" ni $done} {
    regsub {LAYER M4} $line {LAYER M6} line
    lappend done layer
  }
  if {$section eq "obs" && $layer eq "M3" && [lindex $words 0] eq "RECT" && "opened" ni $done} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set line [format "     RECT  %s %s %.3f %s ;" $x0 $y0 [expr {($x0 + $x1) / 2.0}] $y1]
    lappend done opened
  }
  lappend kept $line
  if {$section eq "pin" && $pin eq "VDD" && [lindex $words 0] eq "PORT" && "M8" ni $done} {
    lappend kept "      LAYER M8 ;" "        RECT  10.000 10.000 12.000 12.000 ;"
    lappend done M8
  }
  if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
    set section ""
  }
}
if {[llength $done] != 4} {
  puts stderr "damage_abstract: only [join $done {, }] applied"
  exit 1
}

set stream [open $target w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "moved in_data\[0\] 1 um inward, put tap_clk on M6, added an M8 shape to VDD and opened M3 over the east half in $target"

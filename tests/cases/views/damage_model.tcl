# ----------------------------------------------------------------------------
# damage_model.tcl
# Bad timing model: one arc scaled, one pin's arcs deleted
# ----------------------------------------------------------------------------

if {$argc != 2} {
  puts stderr "usage: tclsh damage_model.tcl MODEL DAMAGED_MODEL"
  exit 2
}
lassign $argv source target

set stream [open $source]
set lines [split [read $stream] \n]
close $stream

# Setup of tap_wr_data[5] 10% up, and no timing group left on out_valid[0]
set scaled_pin "tap_wr_data\[5\]"
set deleted_pin "out_valid\[0\]"
set kept {}
set pin ""
set group {}
set scaled 0
set deleted 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
    set pin $name
  }
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {[llength $group] > 0} {
    lappend group $line
    if {$line ne "      \}"} {
      continue
    }
    if {$pin eq $deleted_pin} {
      incr deleted
    } else {
      if {$pin eq $scaled_pin && [lsearch -regexp $group {timing_type : setup_rising}] >= 0} {
        set group [lmap entry $group {
          if {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $entry -> head value tail]} {
            format "%s%.5f%s" $head [expr {$value * 1.10}] $tail
          } else {
            set entry
          }
        }]
        incr scaled
      }
      lappend kept {*}$group
    }
    set group {}
    continue
  }
  lappend kept $line
}
if {$scaled != 1 || $deleted == 0} {
  puts stderr "damage_model: $scaled setup groups of $scaled_pin scaled, $deleted groups of $deleted_pin deleted"
  exit 1
}

set stream [open $target w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "scaled the setup of $scaled_pin by 1.10 and deleted $deleted timing groups of $deleted_pin in $target"

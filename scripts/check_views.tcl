# ----------------------------------------------------------------------------
# check_views.tcl
# Hand-off views read back against the flat block
# ----------------------------------------------------------------------------

# Agreement of each model with the flat block, in ps. The reasons are given
# in the integration notes.
set tolerance_ps   2.0

# Ports by interface and clock, as the functional constraints group them
set port_groups {
  sample_in    input  dsp_clk {in_valid* in_index* in_data*}
  sample_out   output dsp_clk {out_valid* out_index* out_data*}
  tap_in       input  tap_clk {tap_wr_valid tap_wr_index* tap_wr_row* tap_wr_data* tap_swap_valid tap_swap_index*}
  tap_out      output tap_clk {tap_wr_ready tap_swap_ready}
  reg_in       input  reg_clk {reg_req reg_write reg_addr* reg_wdata*}
  reg_out      output reg_clk {reg_ack reg_rdata*}
  scan_in_dsp  input  dsp_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}
  scan_out_dsp output dsp_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
  scan_in_tap  input  tap_clk {scan_in[10]}
  scan_out_tap output tap_clk {scan_out[10]}
  scan_in_reg  input  reg_clk {scan_in[11]}
  scan_out_reg output reg_clk {scan_out[11]}
  reset_dsp    input  dsp_clk {dsp_rst_n}
  reset_tap    input  tap_clk {tap_rst_n}
  reset_reg    input  reg_clk {reg_rst_n}
}

# Clocks and test controls, which carry no data arc of their own
set quiet_ports {dsp_clk tap_clk reg_clk scan_en test_mode}

# Side of each port and the pin layer of each side, as the floorplan places them
set side_rules {
  north {in_* dsp_clk dsp_rst_n}
  south {out_*}
  west  {tap_* scan_en test_mode scan_in*}
  east  {reg_* scan_out*}
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# A check that cannot run fails
proc give_up {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      give_up "environment variable $name is not set"
    }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      give_up "$file not found"
    }
  }
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

require_env {CHECK DESIGN VIEWS_DIR CHECK_DIR}
set design    $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

# Kit Liberty has timing groups on output ports (STA-1212)
suppress_message STA 1212

# Clocks without a common period are asynchronous and bounded by the crossing
# constraints (STA-1010)
suppress_message STA 1010

# ============================================================================
# Port timing, measured alike on the flat block and on the model
# ============================================================================

# The quantities of the model: at an input, the setup and hold that its port
# needs against a clock at the block edge; at an output, the latest and
# earliest arrival after the launching clock edge at the block edge. They are
# taken from the worst path of each port, with the port's own arrival, the
# capture clock latency and the check's margin taken apart. A clock other
# than the port's own is named in the quantity.
proc port_timing {port direction clock} {
  set found {}
  if {$direction eq "input"} {
    foreach target [get_clocks *] {
      set target_name [get_name $target]
      foreach {side quantity} {max setup min hold} {
        set ends [find_timing_paths -from [get_ports $port] -to $target -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $ends {
          set start [[[$path_end path] start_path] arrival]
          set data [expr {[$path_end data_arrival_time] - $start}]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {$side eq "max"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency - $data + $margin}]
          }
          set key [expr {$target_name eq $clock ? $quantity : "$quantity to $target_name"}]
          dict set found $key [sta::time_sta_ui $value]
        }
      }
    }
  } else {
    foreach source [get_clocks *] {
      set source_name [get_name $source]
      foreach {side quantity} {max latest min earliest} {
        set ends [find_timing_paths -from $source -to [get_ports $port] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $ends {
          set key [expr {$source_name eq $clock ? $quantity : "$quantity from $source_name"}]
          dict set found $key [sta::time_sta_ui [$path_end data_arrival_time]]
        }
      }
    }
  }
  return $found
}

# Expands every group to its port bits, and fails on a port of neither list
proc group_ports {} {
  set grouped {}
  foreach {group direction clock patterns} $::port_groups {
    foreach port [get_ports $patterns] {
      dict set grouped [get_full_name $port] [list $group $direction $clock]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $grouped $name] && $name ni $::quiet_ports && $name ni {VDD VSS}} {
      fail "port $name is in no port group"
    }
  }
  return $grouped
}

proc measure_ports {} {
  set table {}
  dict for {name entry} [group_ports] {
    lassign $entry group direction clock
    dict set table $name [list $group [port_timing $name $direction $clock]]
  }
  return $table
}

# Kit models name the port driver into every arc, so the flat side reads its
# constraints without it, as the models were written
proc read_constraints_without_drivers {sdc} {
  set ::clock_tree_built 1
  rename ::set_driving_cell ::check_views_set_driving_cell
  proc ::set_driving_cell {args} {}
  set failed [catch {read_sdc $sdc} message]
  rename ::set_driving_cell {}
  rename ::check_views_set_driving_cell ::set_driving_cell
  if {$failed} {
    give_up "reading $sdc: $message"
  }
  set_propagated_clock [all_clocks]
}

proc write_table {path table} {
  set stream [open $path w]
  dict for {name entry} $table {
    lassign $entry group values
    puts $stream [list $name $group $values]
  }
  close $stream
}

# ============================================================================
# Flat block at one corner (CHECK flat)
# ============================================================================

if {$::env(CHECK) eq "flat"} {
  require_env {CORNER BUILD_DIR MACRO_LIB FUNC_SDC}
  set corner $::env(CORNER)
  set libs_name [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
  require_env $libs_name
  set final_dir $::env(BUILD_DIR)/final
  set spef $final_dir/${design}_$corner.spef
  require_files [concat $final_dir/$design.odb $spef $::env(MACRO_LIB) $::env(FUNC_SDC) $::env($libs_name)]

  define_corners $corner
  foreach lib $::env($libs_name) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
  read_db $final_dir/$design.odb
  read_spef -corner $corner $spef

  # The loads of the constraints reach the delay calculation only once the
  # parasitics are read again after them
  read_constraints_without_drivers $::env(FUNC_SDC)
  read_spef -corner $corner $spef

  set table [measure_ports]
  write_table $check_dir/flat_$corner.txt $table
  puts "Flat block at $corner: [dict size $table] ports measured, written to $check_dir/flat_$corner.txt"
  exit [expr {$failures > 0}]
}

# ============================================================================
# Model at one corner, read as a top level reads it (CHECK model)
# ============================================================================

# A top of one instance, with the ports of the model's cell
proc write_top {model path} {
  set text [read_text $model]
  set ranges {}
  foreach {all name from to} [regexp -all -inline \
      {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);[^\}]*?bit_to : (\d+);} $text] {
    dict set ranges $name "\[$from:$to\] "
  }
  set ports {}
  foreach {all name direction} [regexp -all -inline \
      {\n    bus\("([^"]+)"\) \{\s*bus_type : [^;]+;\s*direction : (\w+);} $text] {
    if {![dict exists $ranges $name]} {
      give_up "$model has no range for bus $name"
    }
    lappend ports [list $name $direction [dict get $ranges $name]]
  }
  foreach {all name direction} [regexp -all -inline \
      {\n    pin\("([^"\[]+)"\) \{\s*direction : (\w+);} $text] {
    lappend ports [list $name $direction ""]
  }
  if {[llength $ports] == 0} {
    give_up "$model has no ports"
  }

  set names {}
  set declarations {}
  set connections {}
  foreach port [lsort -index 0 $ports] {
    lassign $port name direction range
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set stream [open $path w]
  puts $stream "module ${::design}_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $::design u_block (\n[join $connections ,\n]\n  );"
  puts $stream "endmodule"
  close $stream
}

proc order_quantities {a b} {
  set rank {setup 0 hold 1 latest 2 earliest 3}
  set first [dict get $rank [lindex $a 0]]
  set second [dict get $rank [lindex $b 0]]
  if {$first != $second} {
    return [expr {$first - $second}]
  }
  return [string compare $a $b]
}

if {$::env(CHECK) eq "model"} {
  require_env {CORNER TECH_LEF FUNC_SDC}
  set corner $::env(CORNER)
  set model $views_dir/${design}_$corner.lib
  set flat_table $check_dir/flat_$corner.txt
  require_files [list $::env(TECH_LEF) $views_dir/$design.lef $model $flat_table $::env(FUNC_SDC)]

  set top $check_dir/${design}_top_$corner.v
  write_top $model $top
  read_lef $::env(TECH_LEF)
  read_lef $views_dir/$design.lef
  read_liberty $model
  read_verilog $top
  link_design ${design}_top
  if {[llength [get_cells -quiet u_block]] != 1 || [get_full_name [get_lib_cells -of_objects [get_cells u_block]]] eq ""} {
    give_up "the top does not link $design to $model"
  }

  read_constraints_without_drivers $::env(FUNC_SDC)
  set table [measure_ports]
  write_table $check_dir/model_$corner.txt $table

  # Comparison with the flat block
  set flat {}
  foreach line [split [string trim [read_text $flat_table]] \n] {
    lassign $line name group values
    dict set flat $name [list $group $values]
  }
  set worst {}
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $table]]]] {
    if {![dict exists $table $name]} {
      fail "port $name of the flat block is not in the model"
      continue
    }
    if {![dict exists $flat $name]} {
      fail "port $name of the model is not in the flat block"
      continue
    }
    lassign [dict get $flat $name] group flat_values
    set model_values [lindex [dict get $table $name] 1]
    foreach quantity [lsort -unique [concat [dict keys $flat_values] [dict keys $model_values]]] {
      if {![dict exists $model_values $quantity]} {
        fail "$name: $quantity [format %.1f [dict get $flat_values $quantity]] ps in the flat block, none in the model"
        continue
      }
      if {![dict exists $flat_values $quantity]} {
        fail "$name: $quantity [format %.1f [dict get $model_values $quantity]] ps in the model, none in the flat block"
        continue
      }
      set difference [expr {[dict get $model_values $quantity] - [dict get $flat_values $quantity]}]
      set key [list $group $quantity]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $name [dict get $flat_values $quantity] [dict get $model_values $quantity]]
      }
      if {abs($difference) > $tolerance_ps} {
        fail [format "%s: %s %.1f ps in the model, %.1f ps flat, %+.1f ps apart" $name $quantity \
                [dict get $model_values $quantity] [dict get $flat_values $quantity] $difference]
      }
    }
  }

  puts ""
  puts "Model $model against the flat block at $corner, tolerance $tolerance_ps ps"
  puts [format "%-13s %-20s %9s %9s %9s  %s" group quantity flat model difference "worst port"]
  foreach {group direction clock patterns} $port_groups {
    set quantities {}
    foreach key [dict keys $worst] {
      if {[lindex $key 0] eq $group} {
        lappend quantities [lindex $key 1]
      }
    }
    foreach quantity [lsort -command order_quantities $quantities] {
      lassign [dict get $worst [list $group $quantity]] difference name flat_value model_value
      puts [format "%-13s %-20s %9.1f %9.1f %+9.1f  %s" $group $quantity $flat_value $model_value $difference $name]
    }
  }
  if {$failures > 0} {
    puts "VIEWS CHECK FAIL: model at $corner, $failures items"
    exit 1
  }
  puts "VIEWS CHECK PASS: model at $corner"
  exit 0
}

# ============================================================================
# LEF abstract against the floorplan (CHECK abstract)
# ============================================================================

# Shapes of the abstract in database units: {size {w h} pins {name {use
# shapes}} obstructions {shapes} layers {names}}, with each shape
# {layer x0 y0 x1 y1}
proc read_abstract {path dbu} {
  set abstract [dict create size {} pins {} obstructions {} layers {}]
  set section ""
  set pin ""
  set layer ""
  set macro ""
  foreach line [split [read_text $path] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      SIZE {
        dict set abstract size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        dict set abstract pins $pin [dict create use SIGNAL shapes {}]
      }
      USE {
        if {$section eq "pin"} {
          dict set abstract pins $pin use [string trimright [lindex $words 1] ";"]
        }
      }
      OBS { set section obs }
      LAYER {
        set layer [lindex $words 1]
        dict lappend abstract layers $layer
      }
      RECT {
        set shape [list $layer]
        foreach value [lrange $words 1 4] {
          lappend shape [expr {round($value * $dbu)}]
        }
        if {$section eq "pin"} {
          set shapes [dict get $abstract pins $pin shapes]
          dict set abstract pins $pin shapes [lappend shapes $shape]
        } elseif {$section eq "obs"} {
          dict lappend abstract obstructions $shape
        } else {
          fail "RECT outside a pin or the obstructions: [string trim $line]"
        }
      }
      POLYGON {
        fail "polygon on $layer, which the check does not read: [string trim $line]"
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} {
          set section ""
        } elseif {$section eq "obs" && [llength $words] == 1} {
          set section ""
        }
      }
    }
  }
  if {$macro ne $::design} {
    give_up "$path holds no macro $::design"
  }
  dict set abstract layers [lsort -unique [dict get $abstract layers]]
  return $abstract
}

# True when the shapes cover the box. The box is cut at every shape edge
# inside it, and each piece must lie in some shape.
proc covered {box shapes} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach shape $shapes {
    lassign $shape layer sx0 sy0 sx1 sy1
    foreach x [list $sx0 $sx1] {
      if {$x > $x0 && $x < $x1} { lappend xs $x }
    }
    foreach y [list $sy0 $sy1] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach shape $shapes {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {$cx > $sx0 && $cx < $sx1 && $cy > $sy0 && $cy < $sy1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

if {$::env(CHECK) eq "abstract"} {
  require_env {BUILD_DIR PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MAX_ROUTING_LAYER}
  set final_db $::env(BUILD_DIR)/final/$design.odb
  set lef $views_dir/$design.lef
  require_files [list $final_db $lef]

  read_db $final_db
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
  }
  set abstract [read_abstract $lef $dbu]
  set passed {}

  # Layers: the seven-metal stack, nothing above the top routing layer
  set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set top_level [$top_layer getRoutingLevel]
  set high 0
  foreach name [dict get $abstract layers] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      fail "layer $name of the abstract is not in the seven-metal stack"
      incr high
      continue
    }
    set routing $layer
    if {[$layer getType] eq "CUT"} {
      set routing [$layer getUpperLayer]
    }
    if {$routing ne "NULL" && [$routing getRoutingLevel] > $top_level} {
      fail "layer $name of the abstract lies above $::env(MAX_ROUTING_LAYER)"
      incr high
    }
  }
  if {$high == 0} {
    lappend passed "no shape above $::env(MAX_ROUTING_LAYER), layers [join [dict get $abstract layers] { }]"
  }

  # Outline
  set die [$block getDieArea]
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "the die does not start at the origin, so the abstract cannot match it"
  }
  if {[dict get $abstract size] ne [list $width $height]} {
    lassign [dict get $abstract size] lef_width lef_height
    fail "abstract size [microns $lef_width] x [microns $lef_height] um, die [microns $width] x [microns $height] um"
  } else {
    lappend passed "size [microns $width] x [microns $height] um, the die"
  }

  # Pins: on their edge and layer, where the floorplan placed them
  set pins [dict get $abstract pins]
  set pin_failures 0
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {![dict exists $pins $name] || [llength [dict get $pins $name shapes]] == 0} {
        fail "supply $name has no pin in the abstract"
        incr pin_failures
      }
      continue
    }
    incr signal_pins
    if {![dict exists $pins $name]} {
      fail "port $name has no pin in the abstract"
      incr pin_failures
      continue
    }
    set side ""
    dict for {edge patterns} $side_rules {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      fail "port $name has no side rule"
      incr pin_failures
      continue
    }
    set layer_name [expr {$side in {north south} ? $::env(PIN_LAYER_VERTICAL) : $::env(PIN_LAYER_HORIZONTAL)}]
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes [dict get $pins $name shapes]
    if {[lsort $shapes] ne [lsort $placed]} {
      fail "pin $name: abstract [join $shapes {, }], floorplan [join $placed {, }]"
      incr pin_failures
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      switch $side {
        north { set on_edge [expr {$y1 == $height}] }
        south { set on_edge [expr {$y0 == 0}] }
        west  { set on_edge [expr {$x0 == 0}] }
        east  { set on_edge [expr {$x1 == $width}] }
      }
      if {!$on_edge} {
        fail "pin $name is not on the $side edge: $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
        incr pin_failures
      }
      if {$layer ne $layer_name} {
        fail "pin $name on the $side edge is on $layer, expected $layer_name"
        incr pin_failures
      }
    }
  }
  dict for {name pin} $pins {
    if {[$block findBTerm $name] eq "NULL"} {
      fail "pin $name of the abstract is no port of the block"
      incr pin_failures
    }
  }
  if {$pin_failures == 0} {
    lappend passed "$signal_pins signal pins on their edges and layers, as placed"
  }

  # Obstructions over the macros and the standard-cell area on every level
  # up to the top routing layer
  set areas [list "the core" [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
                                   [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas "macro [$inst getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open_levels 0
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer_name [[$tech findRoutingLayer $level] getName]
    set shapes [lsearch -all -inline -index 0 [dict get $abstract obstructions] $layer_name]
    foreach {label box} $areas {
      if {![covered $box $shapes]} {
        fail "$layer_name obstructions leave part of $label open"
        incr open_levels
      }
    }
  }
  if {$open_levels == 0} {
    lappend passed "obstructions cover the core and [expr {[llength $areas] / 2 - 1}] macros on M1 to $::env(MAX_ROUTING_LAYER)"
  }

  foreach line $passed {
    puts "ok   $line"
  }
  if {$failures > 0} {
    puts "VIEWS CHECK FAIL: abstract $lef, $failures items"
    exit 1
  }
  puts "VIEWS CHECK PASS: abstract $lef"
  exit 0
}

give_up "CHECK is $::env(CHECK), expected flat, model or abstract"

# ----------------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist, parasitics and figures
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage fill
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set output_dir $build_dir/final
file mkdir $output_dir

# ============================================================================
# Supply connections
# ============================================================================

global_connect
check_supply_pins

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patch wires
write_db $output_dir/$design.odb
write_def $output_dir/$design.def

# Fill, decap and tap cells have no signal pins, so the netlist leaves them out
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output_dir/$design.v

# ============================================================================
# Cells by kind
# ============================================================================

set kinds {
  flops        {^(SDF|DFF|DHL|DLL)}
  clock_gates  {^ICG}
  buffers      {^(BUF|HB)}
  inverters    {^(INV|CKINV)}
  tie_cells    {^TIE}
  taps         {^TAPCELL}
  fill         {^FILLER}
  decap        {^DECAP}
  logic        {.}
}
set counts {}
set areas {}
foreach {kind pattern} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set macro_count 0
set macro_area 0.0
set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_area}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {kind pattern} $kinds {
    if {[regexp $pattern [$master getName]]} {
      dict incr counts $kind
      dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      break
    }
  }
}

set lines [list [format "%-32s %8s %12s" kind cells area_um2]]
set cell_count 0
set cell_area 0.0
foreach {kind pattern} $kinds {
  lappend lines [format "%-32s %8d %12.3f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {fill decap taps}} {
    incr cell_count [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
lappend lines [format "%-32s %8d %12.3f" macros $macro_count $macro_area]
lappend lines [format "%-32s %8d %12.3f" standard_cells $cell_count $cell_area]

# Utilization counts the cells without fill, decap and taps over the rows,
# and with taps and macros over the core, as the sign-off figures do
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu_area}]
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu_area}]
set occupied [expr {$cell_area + [dict get $areas taps] + $macro_area}]
lappend lines [format "Utilization: %d cells, %.1f um2 of cells, %.1f%% of rows, %.1f%% of core with taps and macros" \
  $cell_count $cell_area [expr {100 * $cell_area / $row_area}] [expr {100 * $occupied / $core_area}]]

set report [open $output_dir/cells.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# ============================================================================
# Parasitics
# ============================================================================

# The rules hold one RC model, so every corner gets the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_files {}
foreach corner $::env(VIEW_CORNERS) {
  lappend spef_files $output_dir/${design}_$corner.spef
}
write_spef [lindex $spef_files 0]
foreach spef [lrange $spef_files 1 end] {
  file copy -force [lindex $spef_files 0] $spef
}

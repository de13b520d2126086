# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set final_dir $build_dir/final
set views_dir $build_dir/views
set view      $::env(VIEW)
file mkdir $views_dir

set_thread_count $::env(THREADS)

# Kit Liberty has timing groups on output ports (STA-1212)
suppress_message STA 1212

proc read_corner {corner} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
}

proc read_parasitics {corner} {
  read_spef -corner $corner $::final_dir/${::design}_$corner.spef
}

# ============================================================================
# LEF abstract, netlist and parasitics (VIEW abstract)
# ============================================================================

if {$view eq "abstract"} {
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  file copy -force $final_dir/$design.v $views_dir/$design.v
  foreach corner $::env(VIEW_CORNERS) {
    file copy -force $final_dir/${design}_$corner.spef $views_dir/${design}_$corner.spef
  }

  # Every timing model must load and hold the block
  foreach corner $::env(VIEW_CORNERS) {
    set model $views_dir/${design}_$corner.lib
    read_liberty $model
    if {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
      error "$model holds no cell $design"
    }
  }
  puts "Views: abstract, netlist and parasitics of $::env(VIEW_CORNERS) written to $views_dir"
  exit
}

# ============================================================================
# Constraints of one mode (VIEW func or shift)
# ============================================================================

set ::clock_tree_built 1

if {$view in {func shift}} {
  define_corners slow fast
  read_corner slow
  read_corner fast
  read_db $final_dir/$design.odb
  read_parasitics slow
  read_parasitics fast

  # Written flat, so that the file stands without the port-budget procedures and the
  # environment files that the source constraints read
  read_sdc constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/${design}_$view.sdc
  puts "Views: constraints of mode $view written to $views_dir/${design}_$view.sdc"
  exit
}

# ============================================================================
# Timing model of one corner (VIEW slow, fast or typical)
# ============================================================================

# Each corner has a session of its own. With several corners loaded, the
# model of the fast corner takes the slow clock-to-output times.
if {$view ni $::env(VIEW_CORNERS)} {
  error "VIEW $view is neither abstract, a mode nor one of $::env(VIEW_CORNERS)"
}
define_corners $view
read_corner $view
read_db $final_dir/$design.odb
read_parasitics $view

# The ports keep no driving cell. The model would otherwise count the port
# driver into every arc, clock arcs included, and the level above adds its
# own driver on top.
set skipped_drivers 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
read_sdc $::env(FUNC_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "Views: $skipped_drivers set_driving_cell commands left out of the model's constraints"

set_propagated_clock [all_clocks]

set model_sdc $views_dir/${design}_${view}_model.sdc
write_sdc -no_timestamp $model_sdc
set stream [open $model_sdc]
set model_constraints [read $stream]
close $stream
if {[regexp -line {^\s*(set_driving_cell|set_drive)\s} $model_constraints]} {
  error "$model_sdc still drives the ports"
}

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "Views: timing model of corner $view written to $views_dir/${design}_$view.lib"

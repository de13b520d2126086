# ----------------------------------------------------------------------------
# route.tcl
# Detailed routing on the derived seven-metal stack
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]

set output_dir $build_dir/route

# ============================================================================
# Detailed routing
# ============================================================================

# The router follows the global route guides, within the layers that the
# constraints step set (M2 to M7)
detailed_route -output_drc $output_dir/route_drc.rpt \
  -droute_end_iter $::env(DRT_ITERATIONS) \
  -save_guide_updates -verbose 1

set violations [detailed_route_num_drvs]
puts "Routing: $violations violations after detailed routing"

write_stage route

# ----------------------------------------------------------------------------
# place.tcl
# Timing and routability driven global placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage pdn

set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports

# ============================================================================
# Target density
# ============================================================================

# Cell area over the free row area, with a margin for repair and routing
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set fixed_area 0
set movable_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set row_utilization [expr {$movable_area / ($row_area - $fixed_area)}]
set density [expr {min($row_utilization + $::env(PLACE_DENSITY_MARGIN), 0.95)}]
puts [format "Placement: %.1f%% of the free row area, target density %.2f" \
  [expr {100 * $row_utilization}] $density]

# ============================================================================
# Global placement
# ============================================================================

set start [clock seconds]
global_placement -timing_driven -routability_driven -density $density
puts "Placement: global placement took [expr {[clock seconds] - $start}] s"

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement
repair_design
global_connect

# ============================================================================
# Checks and write
# ============================================================================

check_supply_pins
check_endpoints
check_macros
report_vt_share

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
write_stage place

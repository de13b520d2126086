# ----------------------------------------------------------------------------
# fill.tcl
# Filler and decap cells in every free site
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage eco

# Rows carry the implant of their Vt, so each flavour needs its own fillers
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

write_stage fill

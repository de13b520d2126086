# ----------------------------------------------------------------------------
# environment.sdc
# Port drivers, loads and on-chip variation
# ----------------------------------------------------------------------------

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file macros have only a typical view, so they get twice the on-chip variation
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

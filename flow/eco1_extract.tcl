# ----------------------------------------------------------------------------
# eco1_extract.tcl
# Parasitics of an ECO database, in a session of its own
# ----------------------------------------------------------------------------

# Extraction drops the router's patch wires from the database in memory, so
# this session writes parasitics only and never a database
source flow/common.tcl

foreach name {ECO_INPUT_DB ECO_SPEF} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
read_db $::env(ECO_INPUT_DB)

# The rules hold one RC model, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(ECO_SPEF)]
write_spef $::env(ECO_SPEF)
puts "ECO 1: parasitics of $::env(ECO_INPUT_DB) written to $::env(ECO_SPEF)"

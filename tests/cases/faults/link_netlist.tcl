# ----------------------------------------------------------------------------
# link_netlist.tcl
# A netlist linked and written as a database
# ----------------------------------------------------------------------------

# A crossings fault needs only the linked netlist, so the layout stages are
# skipped. Paths stay relative, because the fault runs in a copy.
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef

read_lef build/platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_lef/fakeregfile_64x64.lef

read_verilog $::env(NETLIST)
link_design stallion_eq

file mkdir [file dirname $::env(DB)]
write_db $::env(DB)

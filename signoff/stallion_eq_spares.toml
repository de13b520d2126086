# ----------------------------------------------------------------------------
# stallion_eq_spares.toml
# Sign-off configuration of the spare base on release 1.2
# ----------------------------------------------------------------------------

include = "signoff/stallion_eq_spares.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

# Release 1.2's function: its patched sources and ECO netlist, and the spare
# database
[files]
synth = "build/eco1/edit/stallion_eq.v"
odb   = "build/spares/final/stallion_eq.odb"
gds   = "build/spares/final/stallion_eq.gds"

# ============================================================================
# Derived seven-metal platform
# ============================================================================

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/platform/lib/fakeregfile_64x64_nopower.lib" }
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/src/constraints/shift.sdc"]

# ============================================================================
# Port environment
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan ports are idle in functional mode; each keeps at least 40% of the
# dsp_clk period each way against its chain's clock
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ============================================================================
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Feed points of the specification: M7, 40 um pitch per net, two rows 16 and 56 um
# above the core's south edge (die coordinates, core offset 1.08 um)
sources.VDD = [
  ["M7", 14.532, 17.080], ["M7", 54.532, 17.080], ["M7", 94.532, 17.080], ["M7", 134.532, 17.080],
  ["M7", 174.532, 17.080], ["M7", 214.532, 17.080], ["M7", 254.532, 17.080], ["M7", 294.532, 17.080],
  ["M7", 14.532, 57.080], ["M7", 54.532, 57.080], ["M7", 94.532, 57.080], ["M7", 134.532, 57.080],
  ["M7", 174.532, 57.080], ["M7", 214.532, 57.080], ["M7", 254.532, 57.080], ["M7", 294.532, 57.080]
]
sources.VSS = [
  ["M7", 19.532, 17.080], ["M7", 59.532, 17.080], ["M7", 99.532, 17.080], ["M7", 139.532, 17.080],
  ["M7", 179.532, 17.080], ["M7", 219.532, 17.080], ["M7", 259.532, 17.080], ["M7", 299.532, 17.080],
  ["M7", 19.532, 57.080], ["M7", 59.532, 57.080], ["M7", 99.532, 57.080], ["M7", 139.532, 57.080],
  ["M7", 179.532, 57.080], ["M7", 219.532, 57.080], ["M7", 259.532, 57.080], ["M7", 299.532, 57.080]
]

# ============================================================================
# Netlist structure
# ============================================================================

# The register map has no writable field above bit 3 (CLEAR uses bits 3 to 0,
# STATUS bit 1), so these data bits of the register port are read by nothing
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a writable bit above bit 3"

# ============================================================================
# Clock-domain crossings and asynchronous inputs
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "tap_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-flop reset synchronizer on every clock that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_update.swap_request*", "u_bank_control.swap_acknowledge*", "u_bank_control.active_bank*",
          "u_bank_control.u_parity_count.count_gray*", "u_bank_control.u_swap_count.count_gray*",
          "u_bank_control.*u_saturation_count.count_gray*"]
reason = "swap handshake levels, active-bank bits and Gray-coded counts, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_update.tap_busy*"]
reason = "the tap busy flag is a level held by one tap_clk flop with no logic after it, into a two-flop reg_clk synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tap_update.swap_index*"]
reason = "the swap index is held from before the request rises until the acknowledge returns, and is used only when the synchronized request rises"

# ============================================================================
# Frozen design of release 1.2
# ============================================================================

# The spare base adds the spare table's cells to release 1.2's final database
# and keeps every existing cell and clock net. Fill and decap cells are placed
# again and take no part in the placement comparison.
# The check counts the 208 spare flops as new registers and as new clock
# sinks, although their clock pins are tied low and their outputs open.
[frozen]
start  = "build/eco1/final/stallion_eq.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_flop_*"]
reason = "the spare base keeps release 1.2's ports, placement, clock tree and logic; the spare flops are tied off, drive nothing and join no tree or chain"

# Goals set from the spare table and the pin-access trial before the first
# route: the table's 1,100 cells, and its 104 tie nets as the only rerouted
# nets, since the trial's last round routed them with every other net held
# and handed no held net back
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
min    = 1100
max    = 1100

[[goal]]
figure = "nets_rerouted"
max    = 104

# ============================================================================
# Hand-off views
# ============================================================================

# handoff/ holds the views of ECO 2 (release 1.4), which its own configuration
# compares; release 1.3's views stay in its release commit

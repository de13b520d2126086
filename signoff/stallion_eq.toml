# ----------------------------------------------------------------------------
# stallion_eq.toml
# Sign-off configuration of the flat Stallion-EQ block
# ----------------------------------------------------------------------------

include = "signoff/stallion_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/stallion_eq.v"
odb   = "build/final/stallion_eq.odb"
gds   = "build/final/stallion_eq.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port environment
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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

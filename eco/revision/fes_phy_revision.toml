# ============================================================================
# fes_phy_revision.toml : sign-off of the fes_phy metal revision trial
# ============================================================================

include = "signoff/fes_phy.limits.toml"
design  = "designs/fes_phy.json"

[vars]
base  = "build/fes_phy"
trial = "build/revision_trial"

[files]
synth = "$base/1_synth.v"
odb   = "$trial/6_final.odb"
gds   = "$trial/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The released final database is the start. PHY_REVISION bit 0 moves from its
# TIELO to the TIEHI beside it, and only that net's wiring is redone.
[frozen]
start  = "$base/6_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal revision trial changes metal and vias alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/fes_phy_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/fes_phy_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x34"

# ----------------------------------------------------------------------------
# Port budgets (derived in the partition port budgets document)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["phy_rx_*", "phy_tx_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "shift"]
input_ns  = [0.025, 0.200]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
input_ns  = [0.025, 0.713]
output_ns = [0.0, 0.713]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Static inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["ft_enable"]
to     = ["u_feedthrough.u_station_gate.u_icg.ENA"]
reason = "tied to a constant at the top (1 in u_phy1 and u_phy2, 0 in u_phy0 and u_phy3)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the instance partition has a field above bit 19"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

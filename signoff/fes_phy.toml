# ============================================================================
# fes_phy.toml : sign-off configuration of the PHY instance partition
# ============================================================================

include = "signoff/fes_phy.limits.toml"
design  = "designs/fes_phy.json"

[files]
synth = "build/fes_phy/1_synth.v"
odb   = "build/fes_phy/6_final.odb"
gds   = "build/fes_phy/6_final.gds"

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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

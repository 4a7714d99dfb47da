# ============================================================================
# fes_map.toml : sign-off configuration of the client mapper partition
# ============================================================================

include = "signoff/fes_map.limits.toml"
design  = "designs/fes_map.json"

[files]
synth = "build/fes_map/1_synth.v"
odb   = "build/fes_map/6_final.odb"
gds   = "build/fes_map/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/fes_map_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/fes_map_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (derived in the partition port budgets document)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["cli_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["bus_rx_in[134]", "bus_rx_in[135]", "bus_rx_in[270]", "bus_rx_in[271]", "bus_rx_in[406]", "bus_rx_in[407]", "bus_rx_in[542]", "bus_rx_in[543]"]
reason = "the receive pack ignores the multiframe flag and C bit of each instance word; the deskew controller reads them from the status ports"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no client register has a field above bit 1"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

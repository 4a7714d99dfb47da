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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

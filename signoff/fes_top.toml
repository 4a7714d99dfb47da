# ============================================================================
# fes_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/fes_top.limits.toml"
design  = "designs/fes_top.json"

[vars]
views = "build/views"

[files]
synth = "build/fes_top/1_synth.v"
odb   = "build/fes_top/6_final.odb"
gds   = "build/fes_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/fes_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/fes_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fes_phy"
lef  = "$views/fes_phy.lef"
gds  = "build/fes_phy/6_final.gds"
lib  = { slow = "$views/fes_phy_slow.lib", fast = "$views/fes_phy_fast.lib", typical = "$views/fes_phy_typical.lib" }

[[macro]]
name = "fes_map"
lef  = "$views/fes_map.lef"
gds  = "build/fes_map/6_final.gds"
lib  = { slow = "$views/fes_map_slow.lib", fast = "$views/fes_map_fast.lib", typical = "$views/fes_map_typical.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

# ----------------------------------------------------------------------------
# Port budgets in shift mode and of the scan ports
# ----------------------------------------------------------------------------
# The specification's budgets bind in functional mode; shift mode keeps the
# same figures at its 10 ns period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["phy*"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["cli_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ============================================================================
# fes_top_rpf.toml : sign-off of the top on the remote PHY fault ECO
# ============================================================================

include = "signoff/fes_top.limits.toml"
design  = "designs/fes_top_rpf.json"

# The top's database is release 1.1's own, and only its GDS is merged again
# with the new fes_phy. It holds no [frozen] table, since the start would be
# this same final layout.
[vars]
views     = "build/views"
rpf_views = "build/rpf/views"

[files]
synth = "build/fes_top/1_synth.v"
odb   = "build/fes_top/6_final.odb"
gds   = "build/rpf/fes_top/6_final.gds"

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
name   = "fes_phy"
lef    = "$rpf_views/fes_phy.lef"
gds    = "build/rpf/fes_phy/6_final.gds"
lib    = { slow = "$rpf_views/fes_phy_slow.lib", fast = "$rpf_views/fes_phy_fast.lib", typical = "$rpf_views/fes_phy_typical.lib" }
report = "build/signoff/fes_phy_rpf/report.json"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req", "u_apb_crossing.ack"]
reason = "four-phase request and acknowledge between apb_clk and clk, each through two stages"

[[crossing]]
scheme = "reset"
from   = ["u_reset_crossing.rst_n"]
reason = "the core reset state at the last stage of the reset tree, read by the APB slave through two stages so that it refuses accesses while any core register is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.req_write", "u_apb_slave.req_wdata", "u_apb_slave.req_addr"]
reason = "held by the APB slave from the request until the acknowledge, and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.done_rdata", "u_regs.done_err"]
reason = "held from the acknowledge until the request falls, and taken when the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "register addresses are word aligned, so the byte address bits are not decoded"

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

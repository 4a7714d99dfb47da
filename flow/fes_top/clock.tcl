# ============================================================================
# clock.tcl : fes_top clock tree and timing repair settings
# ============================================================================
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each partition's pin is reached at the mean register arrival of 520 ps at
# the slow corner less that partition's own tree, as its timing view
# measured it (views.tcl, read by clock_top.tcl).
set clock_wire_layer       M7
set clock_root_buffer      BUFx12_ASAP7_75t_SL
set clock_buffers          {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_trunk_buffer     BUFx12_ASAP7_75t_SL
set clock_branch_buffer    BUFx16f_ASAP7_75t_SL
set clock_delay_buffer     BUFx4_ASAP7_75t_SL
set clock_delay_step       22.0
set clock_trunk_stages     3
set clock_band_offset      3.0
# Run S2: one top register's clock pin at 61.8 ps of slew at TT (at most
# 60 ps) on a leaf of 20 registers over 40 um; the top's leaves are smaller.
set clock_cluster_size     16
set clock_cluster_diameter 30
set clock_register_target  520

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# A repeater on a net between partition pins can land over a partition, up to
# about 60 um from the nearest row. The legalizer's default reach of 500 sites
# and 100 rows (27 um each way) left two such repeaters unplaced (DPL-0036 in
# the global-route stage of the rebuild on the R6 partitions).
set legalize_args {-max_displacement {90 90}}
set hold_margin            10

# ============================================================================
# settings.tcl : fes_top floorplan, grid and placement settings
# ============================================================================

set partitions {fes_phy fes_map}
set sdc_func   flow/sdc/fes_top_func.sdc

# Until scan insertion the partitions tie their scan outputs, so these top
# ports have no timing arc behind them
set scan_outputs {scan_out*}

# The top's own chains, in scan port order after the partitions' bits
set scan_chains_by_clock {clk 3 apb_clk 1}

# A scan link longer than this from a stage that also drives logic gets a
# buffer beside the stage (scan_chains.tcl), so that the link's wire does not
# load the functional output. The top's reset stations drive the partitions'
# rst_n pins, whose 200 ps budget counts their clock to output.
set scan_link_buffer_um   20.0
set scan_link_buffer_cell BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_margin      1.08
set channel          11.88
set partition_halo   1.08
set pin_layer_h      M6
set pin_layer_v      M7
set tap_row_min      14.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_pin_layer   M9
set strap_pitch      10.8
set mesh_pitch       21.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_layer        M7
set place_density    0.60

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_pitch        {44.4 27.0}
set spare_offset       {22.2 22.56}
set spare_reach        30.0
set spare_reach_margin 2.5
set spare_edge_clear   3.0
set spare_lane_clear   1.0

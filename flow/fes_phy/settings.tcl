# ============================================================================
# settings.tcl : fes_phy floorplan, grid and placement settings
# ============================================================================

set partitions {}
set sdc_func     flow/sdc/fes_phy_func.sdc
set scan_outputs {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization 0.52
set core_aspect      1.3
set core_margin      1.08
set pin_layer_h      M4
set pin_layer_v      M5
set bus_band         30.0
set macro_halo       2.16
set macro_channel    6.0
set macro_row_gap    4.32
set bus_rows         14.0
set tap_row_min      14.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_pin_layer   M5
set strap_pitch      2.976

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers    M2-M5
set clock_layers     M4-M5
set top_layer        M5
set place_density    0.62

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_pitch        {22.14 19.08}
set spare_offset       {11.07 9.54}
set spare_reach        20.0
set spare_reach_margin 2.5
set spare_edge_clear   3.0
set spare_lane_clear   1.0

# ============================================================================
# settings.tcl : fes_map floorplan, grid and placement settings
# ============================================================================

set partitions {}
set sdc_func     flow/sdc/fes_map_func.sdc
set scan_outputs {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization 0.50
set core_width       207.36
set core_margin      1.08
set pin_layer_h      M4
set pin_layer_v      M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_pin_layer   M6
set strap_pitch      5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set top_layer        M6
set place_density    0.60

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_pitch        {15.95 17.28}
set spare_offset       {7.97 8.64}
set spare_reach        20.0
set spare_reach_margin 2.5
set spare_edge_clear   3.0
set spare_lane_clear   1.0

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


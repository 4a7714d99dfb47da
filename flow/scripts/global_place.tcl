# ============================================================================
# global_place.tcl : pre-placement checks and global placement
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl

read_db $build/3_pdn.odb
read_constraints $sdc_func
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Checks before placement
# ----------------------------------------------------------------------------
check_constraints
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Synthesis buffers the reset and scan enable nets before anything is placed,
# and its trees ignore location, so they are taken out here and rebuilt by
# repair_design once the loads have places.
remove_buffers

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
source flow/scripts/spares.tcl

# ----------------------------------------------------------------------------
# Metal revision cells
# ----------------------------------------------------------------------------
source flow/scripts/revision.tcl
revision_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scripts/scan_chains.tcl

write_db $build/3_global_place.odb

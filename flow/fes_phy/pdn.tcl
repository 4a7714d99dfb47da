# ============================================================================
# pdn.tcl : fes_phy power grid with pins on M5
# ============================================================================

source flow/scripts/libraries.tcl
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Metal revision cells, held from here to the final database
source flow/scripts/revision.tcl
revision_hold

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------
# The core M5 straps cross the SRAMs, and this grid drops vias onto their M4 rails.
# Its halo stops one row short of the array keep-out in y. With the full halo,
# the rail on the keep-out's edge lost every via along the array and fed its
# cells over M1 alone (3.1% drop on VSS).
set rail_halo [expr {$macro_halo - 0.27}]
define_pdn_grid -name sram -macro -cells fakeram7_256x34 -voltage_domains CORE \
  -halo [list $macro_halo $rail_halo $macro_halo $rail_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/3_pdn.odb

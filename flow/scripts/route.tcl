# ============================================================================
# route.tcl : detailed route of the repaired placement
# ============================================================================

source flow/scripts/libraries.tcl
source flow/$level/clock.tcl
source flow/scripts/checks.tcl

read_db $build/6_global_route.odb
read_guides $build/6_global_route.guide
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ASAP7's technology file has no antenna rules, so this finds nothing today,
# but a violation here would stop the flow rather than pass silently.
if {[check_antennas -report_file $reports/6_antennas.rpt]} {
  error "antenna violations after detailed routing, see $reports/6_antennas.rpt"
}

write_db $build/6_1_route.odb

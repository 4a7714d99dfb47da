# ============================================================================
# place.tcl : timing repair, legalization and placement reports
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl

read_db $build/3_global_place.odb
read_constraints $sdc_func
source $platform/setRC.tcl

# The scan enable is a constant in both sign-off modes, but it still needs a
# buffer tree, which repair_design builds only for a net that is not constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# A top's PHY and client ports run straight onto partition pins, which hold
# their own port buffers, and no rows lie between those pins and the die edge.
if {![llength $partitions]} {
  buffer_ports -inputs -outputs
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $build/reports
file mkdir $reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.rpt
report_wns -digits 1 > $reports/4_place_wns.rpt
report_tns -digits 1 > $reports/4_place_tns.rpt
report_design_area

# Global route estimate, for overflow and routed parasitics only
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_place_grt_paths.rpt
report_wns -digits 1 > $reports/4_place_grt_wns.rpt
report_tns -digits 1 > $reports/4_place_grt_tns.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells only show at about 0.1 um a pixel, so the picture is taken at that
# resolution and scaled down to keep the file small.
save_image -resolution 0.1 -display_option {Nets/Power false} $build/4_place_full.png
exec convert $build/4_place_full.png -resize 800x800 -colors 64 $build/4_place.png
file delete $build/4_place_full.png

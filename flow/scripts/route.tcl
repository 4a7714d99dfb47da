# ============================================================================
# route.tcl : detailed route, fill and final database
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

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/6_final_wns.rpt
report_tns -max -digits 1 > $reports/6_final_tns.rpt
report_worst_slack -min -digits 1 > $reports/6_final_hold.rpt
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/6_final_ends_$corner.rpt
}
report_clock_skew -setup -digits 1 > $reports/6_final_skew.rpt
foreach corner $corners {
  puts [format "clock insertion at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_design_area

save_image -resolution 0.1 -display_option {Nets/Power false} $build/6_final_full.png
exec convert $build/6_final_full.png -resize 800x800 -colors 64 $build/6_final.png
file delete $build/6_final_full.png

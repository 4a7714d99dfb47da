# ============================================================================
# cts.tcl : clock tree, timing and hold repair
# ============================================================================

source flow/scripts/libraries.tcl
source flow/$level/clock.tcl
source flow/scripts/checks.tcl
source flow/scripts/mirror_cells.tcl

read_db $build/4_place.odb
read_constraints $sdc_func
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set units_per_micron [expr {double([$block getDbUnitsPerMicron])}]

# Latency of the rising clock at a pin at one corner, in ps
proc clock_pin_arrival {name {corner SS}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
}

# Input pin of the first cell on the clock port's net
proc clock_root_pin {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "the clock port drives no cell"
}

# The platform's clock wire estimate (51 ohm/um) is far above the upper
# layers that the tree is routed on, and would make the builder add levels.
set_wire_rc -clock -layer $clock_wire_layer

if {[llength $partitions]} {
  source flow/scripts/clock_top.tcl
} else {
  source flow/scripts/clock_partition.tcl
}


# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The port budgets follow the built tree, so the constraints are read again.
# Scan shift is timed on the functional clock here, for hold only: the scan
# enable itself is held constant in both sign-off modes.
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Inputs from outside the chip, in a partition (input_hold.tcl)
source flow/scripts/input_hold.tcl
tighten_outside_input_hold cts

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
mirror_cells
check_placement -verbose

write_db $build/5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $build/reports
file mkdir $reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_cts_hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/5_cts_wns.rpt
report_tns -max -digits 1 > $reports/5_cts_tns.rpt
report_worst_slack -min -digits 1 > $reports/5_cts_hold.rpt
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/5_cts_ends_$corner.rpt
}
report_clock_skew -setup -digits 1 > $reports/5_cts_skew.rpt
puts [format "clock insertion at SS: %.1f ps" [mean_clock_arrival clk SS]]
puts [format "clock insertion at FF: %.1f ps" [mean_clock_arrival clk FF]]
report_design_area

save_image -resolution 0.1 -display_option {Nets/Power false} $build/5_cts_full.png
exec convert $build/5_cts_full.png -resize 800x800 -colors 64 $build/5_cts.png
file delete $build/5_cts_full.png

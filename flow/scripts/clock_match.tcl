# ============================================================================
# clock_match.tcl : top clock arrivals on global-route parasitics
# ============================================================================

proc clock_pin_arrival {name {corner SS}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
}

# The branches were matched in the clock tree stage on the global route there.
# The rebuild on the R6 partitions then read its PHY pins 31 ps and its mapper
# pin 27 ps early here against its registers, and its hold repair found 942
# endpoints, so the branches are brought level here again; the trunk is left
# to the ECO, which sets it on the extraction. The figures are judged again on
# the final layout by the flat clock check, so a miss is reported.
source flow/scripts/clock_balance.tcl
estimate_parasitics -global_routing
global_route -start_incremental
clock_rebalance "global route" 0
detailed_placement {*}$legalize_args
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set arrivals [lmap name {u_phy0/clk u_phy1/clk u_phy2/clk u_phy3/clk} {clock_pin_arrival $name}]
set trunk [clock_pin_arrival clock_phy_hub/A]
set map_arrival [clock_pin_arrival u_map/clk]
set register_mean [mean_clock_arrival clk SS]
puts [format "clock at SS on global-route parasitics: PHY pins %s ps, mapper pin %.1f ps, common trunk %.1f ps, top registers %.1f ps" \
  [join [lmap value $arrivals {format %.1f $value}] " "] $map_arrival $trunk $register_mean]

set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
if {$spread > 10.0} {
  puts [format "Warning: the PHY clock pins are %.1f ps apart, more than 10 ps" $spread]
}
if {$trunk < 150.0} {
  puts [format "Warning: the common trunk is %.1f ps, under 150 ps" $trunk]
}
if {abs($register_mean - $clock_register_target) > 15.0} {
  puts [format "Warning: the top registers' mean arrival is %.1f ps, %.1f ps from %g ps" \
    $register_mean [expr {$register_mean - $clock_register_target}] $clock_register_target]
}

# ============================================================================
# clock_top.tcl : top trunk, partition branches and register tree
# ============================================================================

proc pin_center {iterm} {
  set box [$iterm getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# A buffer at (x, y) um driven from a net, with a new net on its output
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc phy_pin_arrivals {} {
  return [lmap name {u_phy0/clk u_phy1/clk u_phy2/clk u_phy3/clk} {clock_pin_arrival $name}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The partition pins come off the clock net, so that the tree builder sees
# only the top's own registers. A matched branch drives them afterwards.
set phy_pins {}
set map_pin ""
foreach name {u_phy0 u_phy1 u_phy2 u_phy3} {
  lappend phy_pins [[$block findInst $name] findITerm clk]
}
set map_pin [[$block findInst u_map] findITerm clk]
foreach pin [concat $phy_pins [list $map_pin]] {
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# The register tree of clk moves onto a net of its own, below the trunk
set port_net [$clock_port getNet]
set register_net [odb::dbNet_create $block clock_registers]
$register_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk climbs from the west clock pin into the band above the PHY row
# and runs east to the hub over the central channel. Every partition and the
# top's own registers share it, which earns back most of the derate.
lassign [pin_center [lindex $phy_pins 0]] pin_x(0) pin_y
for {set k 1} {$k < 4} {incr k} {
  lassign [pin_center [lindex $phy_pins $k]] pin_x($k)
}
set band_y [expr {$pin_y + $clock_band_offset}]
set west_x [expr {($pin_x(0) + $pin_x(1)) / 2}]
set east_x [expr {($pin_x(2) + $pin_x(3)) / 2}]
set hub_x  [expr {($west_x + $east_x) / 2}]

lassign [pin_center [lindex [$clock_port getBPins] 0]] port_x port_y
set start_x [expr {$port_x + 2.0}]
set net $port_net
for {set stage 1} {$stage <= $clock_trunk_stages} {incr stage} {
  set x [expr {$start_x + ($hub_x - $start_x) * $stage / double($clock_trunk_stages)}]
  set net [add_clock_buffer clock_trunk_$stage $clock_trunk_buffer $x $band_y $net]
}
set trunk_net $net

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# The PHY clock pins are reached by an H: a hub midway between the two pairs
# and one buffer over each pair, so the four paths are of equal length.
set hub_net  [add_clock_buffer clock_phy_hub  $clock_trunk_buffer $hub_x  $band_y $trunk_net]
set west_net [add_clock_buffer clock_phy_west $clock_trunk_buffer $west_x $band_y $hub_net]
set east_net [add_clock_buffer clock_phy_east $clock_trunk_buffer $east_x $band_y $hub_net]
[lindex $phy_pins 0] connect $west_net
[lindex $phy_pins 1] connect $west_net
[lindex $phy_pins 2] connect $east_net
[lindex $phy_pins 3] connect $east_net

# The mapper gets one buffer beside its clock pin, behind one at the hub
lassign [pin_center $map_pin] map_x map_y
set map_hub_net [add_clock_buffer clock_map_hub $clock_trunk_buffer $hub_x $band_y $trunk_net]
set map_net [add_clock_buffer clock_map $clock_trunk_buffer [expr {$map_x - 3.0}] $map_y $map_hub_net]
$map_pin connect $map_net

# Register tree below the hub
set root_net [add_clock_buffer clock_register_root $clock_trunk_buffer $hub_x $band_y $trunk_net]
foreach iterm [$register_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
odb::dbNet_destroy $register_net

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------
# Each step adds one delay buffer: at the clock pin for the PHY pins, on the
# mapper branch to match it to them, and at the register root to bring the
# top's registers to the partitions' mean register arrival.
estimate_parasitics -placement
set arrivals [phy_pin_arrivals]
for {set added 0} {[mean $arrivals] < $clock_pin_target - 6.0 && $added < 12} {incr added} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [$port_net getName] \
    -location [list $start_x $band_y] -buffer_name clock_trunk_delay_$added
  estimate_parasitics -placement
  set arrivals [phy_pin_arrivals]
}
set pin_mean [mean $arrivals]

set map_arrival [clock_pin_arrival u_map/clk]
for {set added 0} {$map_arrival < $pin_mean - 6.0 && $added < 12} {incr added} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [$map_hub_net getName] \
    -location [list $hub_x $band_y] -buffer_name clock_map_delay_$added
  estimate_parasitics -placement
  set map_arrival [clock_pin_arrival u_map/clk]
}

set register_mean [mean_clock_arrival clk SS]
for {set added 0} {$register_mean < $clock_register_target - 8.0 && $added < 24} {incr added} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins clock_register_root/A] -location [list $hub_x $band_y] -buffer_name clock_register_delay_$added
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk SS]
}

set trunk_arrival [clock_pin_arrival clock_phy_hub/A]
puts [format "clock at SS: PHY pins %s ps, mapper pin %.1f ps, common trunk %.1f ps, top registers %.1f ps" \
  [join [lmap value $arrivals {format %.1f $value}] " "] $map_arrival $trunk_arrival $register_mean]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
if {$spread > 10.0} {
  error [format "the PHY clock pins are %.1f ps apart, more than 10 ps" $spread]
}
if {$trunk_arrival < 150.0} {
  error [format "the common trunk is %.1f ps, under 150 ps" $trunk_arrival]
}

# ----------------------------------------------------------------------------
# Partition port nets
# ----------------------------------------------------------------------------
# The PHY and client ports run straight onto partition pins with no rows in
# between, so hold buffers on them cannot be legalized (DPL-0036 on 98 of 572).
# Those nets are left untouched by the repairs, and their hold belongs to the
# partitions' own input budgets.
set untouched 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $net setDoNotTouch 1
      incr untouched
      break
    }
  }
}
puts "$untouched port nets that reach a partition pin are left untouched"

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
# The PHY clock pins are reached by an H: a hub midway between the two pairs,
# one buffer over each pair, and one buffer beside each pin, so the four paths
# are of equal length. Each pin loads its net like 20 flops, so it gets a
# buffer of its own.
set hub_net  [add_clock_buffer clock_phy_hub  $clock_branch_buffer $hub_x  $band_y $trunk_net]
set west_net [add_clock_buffer clock_phy_west $clock_branch_buffer $west_x $band_y $hub_net]
set east_net [add_clock_buffer clock_phy_east $clock_branch_buffer $east_x $band_y $hub_net]
for {set k 0} {$k < 4} {incr k} {
  set side_net [expr {$k < 2 ? $west_net : $east_net}]
  set leaf_net [add_clock_buffer clock_phy_pin$k $clock_trunk_buffer $pin_x($k) $band_y $side_net]
  [lindex $phy_pins $k] connect $leaf_net
}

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
# Placement estimates put these branches 70 to 100 ps early against
# global-route parasitics, so the delay buffers are counted on a global route.
# Global-route figures ran 30 to 40 ps over extraction in common mode, and
# their west-to-east difference was 45 ps off, so the H is left as built and
# only the trunk, the mapper branch and the register root get delay buffers.
# The global-route estimate stops (EST-0104) once insert_buffer has changed a
# net, so the buffers are inserted at once after the measurement.
proc steps {need} {
  global clock_delay_step
  return [expr {$need > $clock_delay_step / 2.0 ? int(round($need / $clock_delay_step)) : 0}]
}

global_route -allow_congestion
estimate_parasitics -global_routing
set arrivals [phy_pin_arrivals]
set pin_mean [mean $arrivals]
set trunk [clock_pin_arrival clock_phy_hub/A]
set map_arrival [clock_pin_arrival u_map/clk]
set register_mean [mean_clock_arrival clk SS]
puts [format "clock at SS on the global route: PHY pins %s ps, mapper pin %.1f ps, common trunk %.1f ps, top registers %.1f ps" \
  [join [lmap value $arrivals {format %.1f $value}] " "] $map_arrival $trunk $register_mean]

# Each partition's pin is brought to the agreed register arrival less that
# partition's own tree, as its view measured it (views.tcl), so the
# registers of every level meet at the same mean. Delay buffers bring the
# common trunk to 150 ps, and then each branch (the PHY hub, the mapper and
# the top's register root) to its own target.
foreach partition {fes_phy fes_map} {
  set insertion_file $views/${partition}_clock_slow.tcl
  if {![file exists $insertion_file]} {
    error "no clock insertion of $partition: $insertion_file is missing"
  }
  array unset partition_insertion
  source $insertion_file
  set tree($partition) $partition_insertion(SS)
}
set phy_target [expr {$clock_register_target - $tree(fes_phy)}]
set map_target [expr {$clock_register_target - $tree(fes_map)}]
# The common trunk gets delay buffers only up to its 150 ps; each branch then
# gets its own, so that a partition with the longer tree can still be earlier.
set trunk_steps [steps [expr {150.0 - $trunk}]]
set trunk_added [expr {$trunk_steps * $clock_delay_step}]
set phy_need [expr {$phy_target - $pin_mean - $trunk_added}]
set map_need [expr {$map_target - $map_arrival - $trunk_added}]
set phy_steps [steps $phy_need]
set map_steps [steps $map_need]
set register_steps [steps [expr {$clock_register_target - $register_mean - $trunk_added}]]
puts [format "clock targets at SS: PHY pins %.1f ps (tree %.1f ps), mapper pin %.1f ps (tree %.1f ps)" \
  $phy_target $tree(fes_phy) $map_target $tree(fes_map)]
foreach {name need} [list "PHY pins" $phy_need "mapper pin" $map_need] {
  if {$need < -$clock_delay_step / 2.0} {
    puts [format "Warning: %s: %.1f ps after the target" $name [expr {-$need}]]
  }
}
puts [format "clock delay buffers: %d on the trunk, %d on the PHY branch, %d on the mapper branch, %d at the register root" \
  $trunk_steps $phy_steps $map_steps $register_steps]

estimate_parasitics -placement
set delays [list \
  $trunk_steps    [list -net [$port_net getName]]                    [list $start_x $band_y] \
  $phy_steps      [list -load_pins [get_pins clock_phy_hub/A]]       [list $hub_x $band_y] \
  $map_steps      [list -load_pins [get_pins clock_map_hub/A]]       [list $hub_x $band_y] \
  $register_steps [list -load_pins [get_pins clock_register_root/A]] [list $hub_x $band_y]]
set count 0
foreach {needed target location} $delays {
  for {set i 0} {$i < $needed} {incr i} {
    insert_buffer -buffer_cell $clock_delay_buffer {*}$target -location $location \
      -buffer_name clock_delay_$count -net_name clock_delay_${count}_out
    incr count
  }
}

# ----------------------------------------------------------------------------
# Partition port nets
# ----------------------------------------------------------------------------
# The PHY and client ports run straight onto partition pins with no rows in
# between, so hold buffers on them cannot be legalized (DPL-0036 on 98 of 572).
# Those nets are left untouched by the repairs, and their hold belongs to the
# partitions' own input budgets.
# A net that a top cell drives as well (a reset station that also ends a
# scan chain on a port) stands in the rows and is repaired: left untouched in
# the rebuild on the R6 partitions, one such net reached 1.9 ns of slew.
set untouched 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set partition_pin 0
  set cell_pin 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin 1
    } else {
      set cell_pin 1
    }
  }
  if {$partition_pin && !$cell_pin} {
    $net setDoNotTouch 1
    incr untouched
  }
}
puts "$untouched port nets that reach a partition pin are left untouched"

# ============================================================================
# place.tcl : timing repair, legalization and placement reports
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl
source flow/scripts/mirror_cells.tcl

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
# Its other ports but the clocks (APB, resets, scan) get a buffer each here,
# on the row nearest their pin: in run R8 the APB, reset and scan enable
# ports entered top cells directly and the scan ports ran 57 to 131 um onto
# partition pins. (buffer_ports would buffer the partition ports too, and
# global placement takes buffers out.)
if {![llength $partitions]} {
  buffer_ports -inputs -outputs
} else {
  set port_buffer_cell BUFx4f_ASAP7_75t_R
  set block  [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core   [$block getCoreArea]
  set count  0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match phy* $name] || [string match cli_* $name] || $name in {clk apb_clk} ||
        [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    # The unread byte address bits have no load to buffer
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
      puts "place: port $name has no load and no driver, left without a buffer"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin]), [$core xMax]) / $micron}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]), [$core yMax]) / $micron}]
    # Beside a partition and its keep-out (the west pins along u_phy0, whose
    # 0.65 um of core to the west holds no cell) the buffer goes to the first
    # rows above it, within the legalizer's reach
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set keep [$inst getBBox]
      set reach [expr {$partition_halo + 2.0}]
      if {$x >= [$keep xMin] / $micron - $reach && $x <= [$keep xMax] / $micron + $reach &&
          $y >= [$keep yMin] / $micron - $partition_halo && $y <= [$keep yMax] / $micron + $partition_halo} {
        set y [expr {[$keep yMax] / $micron + $partition_halo + 0.54}]
      }
    }
    set buffer_name port_buffer_[incr count]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    } else {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [sta::get_port_pin [get_ports $name]] \
        -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
  }
  puts "place: $count port buffers"

  # Tie cells of the partition pins. Synthesis ties every constant to one
  # cell, which left the unused feedthrough inputs of u_phy0 and u_phy3 on
  # one net across the band (550 pins, release 1.0). Each run of pins along
  # one partition edge, at most 24 and no more than 10 um apart, gets a tie
  # cell of its own on the first row beside that edge.
  set tie_groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]] || [string match *u_revision.g_bit* [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set pins [dict create]
    foreach iterm [$net getITerms] {
      set partition [$iterm getInst]
      if {![[$partition getMaster] isBlock]} {
        continue
      }
      set keep [$partition getBBox]
      set box  [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      set sides [list \
        west  [expr {$x - [$keep xMin] / $micron}] east  [expr {[$keep xMax] / $micron - $x}] \
        south [expr {$y - [$keep yMin] / $micron}] north [expr {[$keep yMax] / $micron - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $sides] 0]
      set along [expr {$edge in {north south} ? $x : $y}]
      dict lappend pins [$partition getName],$edge [list $along $iterm $x $y]
    }
    dict for {key members} $pins {
      lassign [split $key ,] partition edge
      set group {}
      set last ""
      foreach member [lsort -real -index 0 $members] {
        if {[llength $group] == 24 || ($last ne "" && [lindex $member 0] - $last > 10.0)} {
          lappend tie_groups [list $master $partition $edge $group]
          set group {}
        }
        lappend group $member
        set last [lindex $member 0]
      }
      lappend tie_groups [list $master $partition $edge $group]
    }
  }

  set tie_counts [dict create]
  foreach entry $tie_groups {
    lassign $entry master partition edge group
    set keep [[$block findInst $partition] getBBox]
    set xs [lmap member $group {lindex $member 2}]
    set ys [lmap member $group {lindex $member 3}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # North pins take the row above the keep-out; the west and east edges of
    # the outer PHY copies face the die edge, so their ties go to the rows
    # above the partition, at the edge
    set top_row [expr {[$keep yMax] / $micron + $partition_halo + 0.27}]
    switch $edge {
      north { set y $top_row }
      south { set y [expr {[$keep yMin] / $micron - $partition_halo - 0.54}] }
      default {
        set x [expr {min(max($x, [$core xMin] / $micron + 0.5), [$core xMax] / $micron - 0.5)}]
        set y $top_row
      }
    }
    dict incr tie_counts $partition
    set name tie_ft_${partition}_[expr {[dict get $tie_counts $partition] - 1}]
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie getFirstOutput] connect $tie_net
    foreach member $group {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
  global_connect

  # Tie cells left without loads
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        ![string match *u_revision.g_bit* [$inst getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts "place: tie cell [$inst getName] left without loads, removed"
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "place: [llength $tie_groups] tie cells for partition pins"
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
mirror_cells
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

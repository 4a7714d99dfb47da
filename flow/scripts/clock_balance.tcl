# ============================================================================
# clock_balance.tcl : top clock branches brought to their targets
# ============================================================================
# The top's tree brings each partition pin to the agreed register arrival less
# that partition's own tree (views.tcl), and its own registers to the agreed
# arrival. The arrivals are read on the parasitics at hand (global route in
# clock_match.tcl, extraction in eco.tcl), and delay buffers are added where a
# branch is early by more than half a step: on the trunk for what all
# branches lack, then on each branch (PHY hub, mapper hub, register root). A
# late branch is reported. The caller routes the new buffers' nets.

proc clock_pin_arrival {name {corner SS}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
}

proc clock_branch_needs {} {
  global views clock_register_target
  foreach partition {fes_phy fes_map} {
    array unset partition_insertion
    source $views/${partition}_clock_slow.tcl
    set tree($partition) $partition_insertion(SS)
  }
  set phy [expr {([clock_pin_arrival u_phy0/clk] + [clock_pin_arrival u_phy1/clk] +
                  [clock_pin_arrival u_phy2/clk] + [clock_pin_arrival u_phy3/clk]) / 4.0}]
  set map [clock_pin_arrival u_map/clk]
  set registers [mean_clock_arrival clk SS]
  return [list [expr {$clock_register_target - $tree(fes_phy) - $phy}] \
               [expr {$clock_register_target - $tree(fes_map) - $map}] \
               [expr {$clock_register_target - $registers}]]
}

proc clock_steps {need} {
  global clock_delay_step
  return [expr {$need > $clock_delay_step / 2.0 ? int(round($need / $clock_delay_step)) : 0}]
}

# tag names the buffers and the report lines; with use_trunk 0 the trunk is
# left alone and only the branches are brought level with each other.
proc clock_rebalance {tag use_trunk} {
  global clock_delay_step clock_delay_buffer legalize_args
  lassign [clock_branch_needs] phy_need map_need register_need
  puts [format "%s: clock early by %.1f ps at the PHY pins, %.1f ps at the mapper pin, %.1f ps at the top registers" \
    $tag $phy_need $map_need $register_need]
  set common [tcl::mathfunc::min $phy_need $map_need $register_need]
  set trunk_steps [expr {$use_trunk ? [clock_steps $common] : 0}]
  set shift [expr {$trunk_steps * $clock_delay_step}]
  set plan [list \
    $trunk_steps                                  clock_trunk_1/A \
    [clock_steps [expr {$phy_need - $shift}]]      clock_phy_hub/A \
    [clock_steps [expr {$map_need - $shift}]]      clock_map_hub/A \
    [clock_steps [expr {$register_need - $shift}]] clock_register_root/A]
  set added 0
  foreach {count pin_name} $plan {
    for {set i 0} {$i < $count} {incr i} {
      if {!$added} {
        # insert_buffer -location reads the legalizer's macro grid, and
        # crashed in Opendp::pointOffMacro in a session that had not legalized
        # yet. The cells are legal here, so this moves none.
        detailed_placement {*}$legalize_args
      }
      set pin [get_pins $pin_name]
      lassign [sta::pin_location $pin] x y
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
        -location [list [expr {$x * 1e6 - 2.0}] [expr {$y * 1e6}]] \
        -buffer_name clock_delay_[string map {" " _} $tag]_$added \
        -net_name clock_delay_[string map {" " _} $tag]_${added}_out
      incr added
    }
  }
  foreach {name need} [list "PHY pins" $phy_need "mapper pin" $map_need "top registers" $register_need] {
    if {$need < -$clock_delay_step / 2.0} {
      puts [format "Warning: %s: %s %.1f ps after the target" $tag $name [expr {-$need}]]
    }
  }
  puts "$tag: $added clock delay buffers ([lindex $plan 0] on the trunk)"
  return $added
}


# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Constraints are read through this so that a name matching nothing fails
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$misses} {
    error "$sdc: $misses constraint targets match nothing"
  }
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every endpoint constrained, every register clocked, every port timed. Before
# scan insertion, the ports that the level lists in scan_outputs are left out,
# because the partitions tie their scan outputs and their models have no arcs.
proc check_constraints {} {
  global scan_outputs
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set log [utl::teeStringEnd]

  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set faults 0
  set waived 0
  set warnings 0
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "Warning:*" $line]} {
      incr warnings
    } elseif {!$scan_flops && [matches_any $scan_outputs $line]} {
      incr waived
    } else {
      incr faults
    }
  }
  if {$faults || ($warnings && !$waived)} {
    error "check_setup is not clean"
  }
  if {$waived} {
    puts "check_setup: $waived scan outputs left out until scan insertion"
  }
}

# Macros placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "$faults macro faults"
  }
}

# Every supply pin on its net, and each supply net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

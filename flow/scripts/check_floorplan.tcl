# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level $::env(FES_LEVEL)
set build $::env(FES_BUILD)
source flow/$level/settings.tcl

read_db $::env(FES_ODB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc um {dbu} {
  global micron
  return [expr {$dbu / $micron}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {
  fes_phy {utilization 0.52 top_layer M5 pin_layers {M4 M5} macro_halo 2.0 chains 4}
  fes_map {utilization 0.50 top_layer M6 pin_layers {M4 M5 M6} chains 6}
  fes_top {top_layer M7 pin_layers {M6 M7} channel 12.0 chains 26}
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Utilization at the start of placement
# ----------------------------------------------------------------------------
# Cells and macros from synthesis over the core, read from the floorplan
# database, with taps and endcaps left out
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set start_area [cell_area [[$floorplan getChip] getBlock]]
set placed_area [cell_area $block]
puts [format "utilization: %.1f%% from synthesis, %.1f%% as placed" \
  [expr {100 * $start_area / $core_area}] [expr {100 * $placed_area / $core_area}]]
if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  if {$core_utilization != $wanted} {
    fault "the flow sizes the core for $core_utilization, the target is $wanted"
  }
  if {abs($start_area / $core_area - $wanted) > 0.02} {
    fault [format "starting utilization %.3f is not within 2%% of %.2f" [expr {$start_area / $core_area}] $wanted]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [dict get $target top_layer]
lassign [split $signal_layers -] lowest highest
if {$highest ne $top_layer} {
  fault "signal routing ends on $highest, the target is $top_layer"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        fault "net [$net getName] is routed above $top_layer"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [dict get $target pin_layers]} {
    fault "pin $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side inside
  if {$y <= [$die yMin] + 100} { set side south }
  if {$y >= [$die yMax] - 100} { set side north }
  if {$x <= [$die xMin] + 100} { set side west }
  if {$x >= [$die xMax] - 100} { set side east }
  dict set sides $name [list $side [um $x] [um $y]]
}

# Port name patterns and their edge, with an optional range along the edge as
# fractions of the die: {pattern side from to}
set edges {
  fes_phy {
    {phy_*        south 0.0 1.0}
    {bus_*        east  top 30}
    {ft_rx_in*    west  top 30}
    {ft_tx_out*   west  top 30}
    {ft_rx_out*   north 0.0 0.5}
    {ft_tx_in*    north 0.0 0.5}
    {*            north 0.5 1.0}
  }
  fes_map {
    {bus_*        south 0.0 1.0}
    {*_sel_*      south 0.0 1.0}
    {tx_word_*    south 0.0 1.0}
    {cli_*        north 0.0 1.0}
    {*            west  0.0 1.0}
  }
  fes_top {
    {phy*         south 0.0 1.0}
    {cli_*        north 0.0 1.0}
    {*            west  0.0 1.0}
  }
}
dict for {name place} $sides {
  lassign $place side x y
  foreach rule [dict get $edges $level] {
    lassign $rule pattern wanted from to
    if {![string match $pattern $name]} {
      continue
    }
    if {$side ne $wanted} {
      fault "pin $name is on the $side edge, not $wanted"
    } elseif {$from eq "top"} {
      if {$y < [um [$die yMax]] - $to} {
        fault [format "pin %s at y = %.2f um is below the top %g um" $name $y $to]
      }
    } elseif {$side in {south north}} {
      set along [expr {$x / [um [$die dx]]}]
      if {$along < $from || $along > $to} {
        fault [format "pin %s at x = %.2f um is outside its part of the %s edge" $name $x $side]
      }
    }
    break
  }
}

# Feedthrough inputs face the neighbour's bus pins at the same heights
if {$level eq "fes_phy"} {
  foreach {own feed} {bus_rx ft_rx_in bus_tx ft_tx_out} {
    foreach name [dict keys $sides ${own}*] {
      set other [string map [list $own $feed] $name]
      if {abs([lindex [dict get $sides $name] 2] - [lindex [dict get $sides $other] 2]) > 0.001} {
        fault "pins $name and $other are at different heights"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set legal [expr {![string match *global* [file tail $::env(FES_ODB)]]}]
if {$level eq "fes_phy"} {
  set halo [expr {round([dict get $target macro_halo] * $micron)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set pin_x [[[$macro findITerm clk] getBBox] xMin]
    set facing [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    set orient [$macro getOrient]
    if {!(($orient eq "R0" && $facing eq "west") || ($orient eq "MY" && $facing eq "east"))} {
      fault "SRAM $name is $orient with its pins on the $facing side"
    }

    # Its pins face a partner across a channel with no cells
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$other_box yMin] == [$box yMin] &&
          (($facing eq "east" && [$other_box xMin] > [$box xMax] && [$other getOrient] eq "R0") ||
           ($facing eq "west" && [$other_box xMax] < [$box xMin] && [$other getOrient] eq "MY"))} {
        if {$partner eq "" || abs([$other_box xMin] - [$box xMin]) < abs([[$partner getBBox] xMin] - [$box xMin])} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} {
      fault "SRAM $name has no partner facing its pins"
    }

    # A hard keep-out covers the halo
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set keep_out [$blockage getBBox]
      if {![$blockage isSoft] && [$keep_out xMin] <= $lx && [$keep_out yMin] <= $ly &&
          [$keep_out xMax] >= $ux && [$keep_out yMax] >= $uy} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "no hard keep-out covers the halo of $name"
    }

    # Global placement may overlap the keep-out, so cells are judged once legal
    if {$legal} {
      foreach inst [$block getInsts] {
        if {$inst eq $macro || [[$inst getMaster] isBlock]} {
          continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
          fault "cell [$inst getName] lies in the halo of $name"
        }
      }
    }
  }
  if {[llength $macros] != 8} {
    fault "[llength $macros] SRAMs instead of 8"
  }
}

# Partitions stand within half a micron of the core edge, since place_macro
# moves them onto their pin tracks and the mapper sits one row down
if {$level eq "fes_top"} {
  set partitions {}
  foreach macro $macros {
    dict set partitions [$macro getName] $macro
  }
  foreach {name orient} {u_phy0 R0 u_phy1 R0 u_phy2 MY u_phy3 MY} {
    if {![dict exists $partitions $name]} {
      fault "partition $name is missing"
      continue
    }
    set inst [dict get $partitions $name]
    if {[$inst getOrient] ne $orient} {
      fault "$name is [$inst getOrient], not $orient"
    }
    if {[[$inst getBBox] yMin] - [$core yMin] > $micron / 2} {
      fault "$name does not stand on the south edge of the core"
    }
  }
  set row [lmap name {u_phy0 u_phy1 u_phy2 u_phy3} {dict get $partitions $name}]
  for {set i 1} {$i < 4} {incr i} {
    set gap [um [expr {[[[lindex $row $i] getBBox] xMin] - [[[lindex $row [expr {$i - 1}]] getBBox] xMax]}]]
    if {$gap < 0 || $gap > [dict get $target channel]} {
      fault [format "channel %d is %.2f um wide" $i $gap]
    }
  }
  set map [[dict get $partitions u_map] getBBox]
  set centre [expr {([[[lindex $row 1] getBBox] xMax] + [[[lindex $row 2] getBBox] xMin]) / 2}]
  if {abs(([$map xMin] + [$map xMax]) / 2 - $centre) > $micron} {
    fault "u_map is not centred over u_phy1 and u_phy2"
  }
  if {[$core yMax] - [$map yMax] > $micron / 2} {
    fault "u_map does not stand on the north edge of the core"
  }
  if {abs([um [$die dx]] - 2 * [um [$die dy]]) > 0.5} {
    fault "the die is not a 2:1 rectangle"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Judged from the stitching report. Before scan insertion there are no scan
# flops and nothing is judged, but once there are, a missing or unreadable
# report fails.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_ports [llength [dict keys $sides scan_in*]]
if {!$scan_flops} {
  puts "scan: no scan flops yet, chains not judged"
} else {
  if {$scan_ports != [dict get $target chains]} {
    fault "$scan_ports scan ports instead of [dict get $target chains]"
  }

  # The top stitches only its own chains, the partitions all of theirs
  set own_chains $scan_ports
  if {[info exists scan_chains_by_clock]} {
    set own_chains [tcl::mathop::+ {*}[dict values $scan_chains_by_clock]]
  }
  set clock_ports [lmap name [dict keys $sides] {expr {$name in {clk apb_clk} ? $name : [continue]}}]

  set report $build/scan_chains.rpt
  if {![file exists $report]} {
    fault "$report is missing"
  } else {
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set rows 0
    set listed 0
    set stated -1
    set longest 0
    foreach line $lines {
      if {[regexp {^# (\d+) scan flops} $line -> count]} {
        set stated $count
      } elseif {[string match "#*" $line] || [string match "chain *" $line]} {
        continue
      } elseif {[regexp {^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s} $line -> chain in out clock length]} {
        incr rows
        incr listed $length
        set longest [expr {max($longest, $length)}]
        if {$in != $chain || $out != $chain} {
          fault "scan chain $chain runs from scan_in\[$in\] to scan_out\[$out\]"
        }
        if {$clock ni $clock_ports} {
          fault "scan chain $chain is clocked by $clock, not by one clock port"
        }
        if {$length > 2000} {
          fault "scan chain $chain holds $length flops, over 2000"
        }
      } else {
        fault "scan report line not understood: $line"
      }
    }
    if {$rows != $own_chains} {
      fault "the scan report lists $rows chains, $own_chains expected"
    }
    if {$stated != $scan_flops || $listed != $scan_flops} {
      fault "the scan report holds $listed flops in chains and states $stated, the layout has $scan_flops"
    }
    puts "scan: $scan_flops scan flops in $rows chains, longest $longest"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
  error "$level: $faults floorplan and scan faults"
}
puts "$level: floorplan and scan targets met"

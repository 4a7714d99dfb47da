# ============================================================================
# scan_chains.tcl : stitch scan chains by location
# ============================================================================

set block            [ord::get_db_block]
set units_per_micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_limit      2000

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock port (or, failing that, net) that reaches a clock net through
# buffers, inverters and clock gates. An odd number of inverters makes it a
# domain of its own, since such flops would need a lockup latch.
proc scan_clock_root {net} {
  set start $net
  if {[dict exists $::scan_roots $start]} {
    return [dict get $::scan_roots $start]
  }
  set root [$net getName]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $ports]} {
      set root [lindex $ports 0]
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      set root [$net getName]
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [scan_inputs $inst]] == 1} {
      set net [lindex [scan_inputs $inst] 0]
      set inverted [expr {$inverted ^ [string match *INV* $master]}]
    } else {
      set root [$net getName]
      break
    }
  }
  if {$inverted} {
    append root "_inverted"
  }
  dict set ::scan_roots $start $root
  return $root
}

proc scan_inst_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [scan_clock_root [$iterm getNet]]
    }
  }
  return ""
}

# Clock domains in a net's fan-in
proc scan_net_domains {net} {
  if {[dict exists $::scan_sources $net]} {
    return [dict get $::scan_sources $net]
  }
  dict set ::scan_sources $net {}
  set domains {}
  set driver [scan_driver $net]
  if {$driver ne ""} {
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set domains [scan_inst_clock $inst]
    } else {
      foreach input [scan_inputs $inst] {
        lappend domains {*}[scan_net_domains $input]
      }
    }
  }
  set domains [lsort -unique $domains]
  dict set ::scan_sources $net $domains
  return $domains
}

# Registers in a net's fan-out, or none when it is too wide for a synchronizer
proc scan_fanout_registers {net} {
  set registers {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $visited $inst]} {
        continue
      }
      dict set visited $inst 1
      if {[dict size $visited] > 64} {
        return ""
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Tied input behind a scan_out port
proc scan_tie_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $name]} {
      return $load
    }
    if {![string match BUF* $name]} {
      return ""
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return ""
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::scan_roots   [dict create]
set ::scan_sources [dict create]

# ----------------------------------------------------------------------------
# Own scan ports
# ----------------------------------------------------------------------------
# A level's own chains are the scan_out bits still tied low. At the top, the
# other bits belong to the partitions and are left alone.
set own_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [scan_tie_load $bterm] ne ""} {
    lappend own_ports $index
  }
}
set own_ports [lsort -integer $own_ports]
if {![llength $own_ports]} {
  error "scan chains: no scan_out bit is tied low, so there is no chain to stitch"
}
foreach index $own_ports {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "scan chains: scan_out\[$index\] has no scan_in\[$index\]"
  }
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    error "scan chains: scan_in\[$index\] already drives logic"
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domain_flops [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domain_flops [scan_inst_clock $inst] $inst
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {![dict size $domain_flops]} {
  error "scan chains: no SDFH flops, so scan_insert.tcl has not run"
}
if {$unplaced} {
  error "scan chains: $unplaced scan flops are not placed, and chains are ordered by location"
}

# Chains per clock: scan_chains_by_clock (clock port, count, ...) from the
# level settings, in scan port order. A single-clock level takes every port.
set domains [dict keys $domain_flops]
if {[info exists scan_chains_by_clock]} {
  set chain_counts $scan_chains_by_clock
} elseif {[llength $domains] == 1} {
  set chain_counts [list [lindex $domains 0] [llength $own_ports]]
} else {
  error "scan chains: clocks [join $domains {, }] need scan_chains_by_clock in the level settings"
}
set wanted 0
foreach {clock count} $chain_counts {
  if {![dict exists $domain_flops $clock]} {
    error "scan chains: no scan flop is clocked by $clock"
  }
  incr wanted $count
}
foreach clock $domains {
  if {![dict exists $chain_counts $clock]} {
    error "scan chains: [llength [dict get $domain_flops $clock]] flops on $clock have no chain"
  }
}
if {$wanted != [llength $own_ports]} {
  error "scan chains: $wanted chains asked for, [llength $own_ports] scan_out bits free"
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A flop that samples another clock domain is a synchronizer's first stage.
# Its second stage follows it directly in the chain, and neither may end a
# chain, so the metastable stage never drives scan_out.
set first_stages {}
set second_stage [dict create]
if {[llength $domains] > 1} {
  foreach {clock flops} $domain_flops {
    foreach inst $flops {
      set sources [scan_net_domains [[$inst findITerm D] getNet]]
      if {[llength [lsearch -all -inline -not -exact $sources $clock]]} {
        lappend first_stages $inst
      }
    }
  }
  foreach inst $first_stages {
    set registers [scan_fanout_registers [[$inst findITerm QN] getNet]]
    set next [lindex $registers 0]
    if {[llength $registers] == 1 && [string match SDFH* [[$next getMaster] getName]]
        && [scan_inst_clock $next] eq [scan_inst_clock $inst] && $next ni $first_stages} {
      dict set second_stage $inst $next
    }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A unit is one flop, or a synchronizer's two stages. Each domain is cut into
# columns of equal flop count, one a chain, and each column is walked in
# serpentine bands from the end nearest its scan_in pin. A band height of
# sqrt(3 A / n) gives the shortest walk over n evenly spread units.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $units_per_micron}]
set chains {}
set port_index 0
foreach {clock count} $chain_counts {
  set paired [dict values [dict filter $second_stage script {first second} {
    expr {[scan_inst_clock $first] eq $clock}
  }]]
  set units {}
  set total 0
  foreach inst [dict get $domain_flops $clock] {
    if {$inst in $paired} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    set flagged [expr {$inst in $first_stages || [llength $members] > 1}]
    lassign [scan_center $inst] x y
    set x [expr {$x / $units_per_micron}]
    set y [expr {$y / $units_per_micron}]
    lappend units [list $x $y $flagged $members]
    incr total [llength $members]
  }
  set units [lsort -real -index 0 $units]

  # Columns of equal flop count
  set taken 0
  set cursor 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set column {}
    set limit [expr {double($total) * ($chain + 1) / $count}]
    while {$cursor < [llength $units] && ($taken < $limit || $chain == $count - 1)} {
      set unit [lindex $units $cursor]
      incr cursor
      lappend column $unit
      incr taken [llength [lindex $unit 3]]
    }

    set index [lindex $own_ports $port_index]
    incr port_index

    # Serpentine bands
    set ys [lmap unit $column {lindex $unit 1}]
    set xs [lmap unit $column {lindex $unit 0}]
    set lowest  [tcl::mathfunc::min {*}$ys]
    set highest [tcl::mathfunc::max {*}$ys]
    set width   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height}]
    set height  [expr {$highest - $lowest + $row_height}]
    set band    [expr {max($row_height, sqrt(3.0 * $width * $height / [llength $column]))}]
    set pin_y   [expr {[lindex [scan_center [$block findBTerm "scan_in\[$index\]"]] 1] / $units_per_micron}]
    set from_north [expr {$pin_y >= ($highest + $lowest) / 2.0}]

    set keyed {}
    foreach unit $column {
      lassign $unit x y
      set distance [expr {$from_north ? $highest - $y : $y - $lowest}]
      set row [expr {int($distance / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

    # Swap a synchronizer off the end with the nearest plain flop before it
    set last [expr {[llength $ordered] - 1}]
    if {[lindex $ordered $last 2]} {
      for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![lindex $ordered $i 2]} {
          set unit [lindex $ordered $i]
          lset ordered $i [lindex $ordered $last]
          lset ordered $last $unit
          break
        }
      }
    }


    set flops [concat {*}[lmap unit $ordered {lindex $unit 3}]]
    if {[llength $flops] > $chain_limit} {
      error "scan chains: chain $index on $clock has [llength $flops] flops, over $chain_limit"
    }
    lappend chains [list $index $clock $flops]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts. The scan_out port keeps its
# buffer, which is taken off the tie and driven from the last stage.
set ties {}
foreach chain $chains {
  lassign $chain index clock flops

  # Scan input
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$port getName]]
    $port connect $previous
  }

  foreach inst $flops {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Last stage to scan_out
  set load [scan_tie_load [$block findBTerm "scan_out\[$index\]"]]
  set tie_net [$load getNet]
  lappend ties [[scan_driver $tie_net] getInst]
  if {[string match *dbBTerm $load]} {
    # remove_buffers can leave the port on the tie net itself, which then
    # keeps its loads and the port's name. write_verilog would join that net
    # to the port again by name, so it is renamed as the port leaves it.
    $load disconnect
    if {[$tie_net getName] eq [$load getName] && [llength [$tie_net getITerms]] > 1} {
      $tie_net rename "[$load getName]_tie"
    }
    $load connect $previous
  } else {
    $load disconnect
    $load connect $previous
  }
}

# Tie cells left without loads
foreach tie [lsort -unique $ties] {
  set net [[$tie getFirstOutput] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

# ----------------------------------------------------------------------------
# Trace back
# ----------------------------------------------------------------------------
# Every chain is walked again from scan_in to scan_out on the stitched nets.
set visited [dict create]
foreach chain $chains {
  lassign $chain index clock flops
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while 1 {
    set inputs [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
    if {[llength $inputs] > 1} {
      error "scan chains: net [$net getName] drives [llength $inputs] SI pins"
    }
    if {![llength $inputs]} {
      break
    }
    set inst [[lindex $inputs 0] getInst]
    if {[dict exists $visited $inst]} {
      error "scan chains: [$inst getName] is in two chains or a loop"
    }
    dict set visited $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  for {set depth 0} {$depth < 4 && ![llength [$net getBTerms]]} {incr depth} {
    set buffers [lmap iterm [$net getITerms] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
    if {[llength $buffers] != 1} {
      break
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  if {"scan_out\[$index\]" ni $ends || $length != [llength $flops]} {
    error "scan chains: chain $index traces $length of [llength $flops] flops to [join $ends]"
  }
}
set total [llength [concat {*}[dict values $domain_flops]]]
if {[dict size $visited] != $total} {
  error "scan chains: [dict size $visited] of $total scan flops are in chains"
}

# ----------------------------------------------------------------------------
# Long links
# ----------------------------------------------------------------------------
# A chain walks bands, so one link can run tens of microns. Where the stage
# also drives logic, that wire loads its functional output: in run R15 the
# top's reset station for u_phy2 drove a scan input 48 um away (10.9 fF), its
# clock to output rose from about 95 ps to 153 ps, and the reset reached the
# partition 0.3 ps past its budget. A level that sets scan_link_buffer_um
# gives each such link longer than that a buffer beside the stage, so the
# functional net keeps only its own loads. The distance is Manhattan between
# the two flops' centres. Links without other loads are left as they are.
set link_buffers {}
if {[info exists scan_link_buffer_um]} {
  set buffer_master [[ord::get_db] findMaster $scan_link_buffer_cell]
  if {$buffer_master eq "NULL"} {
    error "scan chains: no master $scan_link_buffer_cell for long links"
  }
  foreach chain $chains {
    lassign $chain index clock flops
    foreach inst [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      set net [[$inst findITerm QN] getNet]
      set others [lmap iterm [$net getITerms] {
        expr {[$iterm getInst] eq $inst || [$iterm getInst] eq $next ? [continue] : $iterm}
      }]
      if {![llength $others] && ![llength [$net getBTerms]]} {
        continue
      }
      lassign [scan_center $inst] x0 y0
      lassign [scan_center $next] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units_per_micron)}]
      if {$distance <= $scan_link_buffer_um} {
        continue
      }
      set name "scan_link_[llength $link_buffers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set link [odb::dbNet_create $block "${name}_net"]
      set input [$next findITerm SI]
      $input disconnect
      $input connect $link
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $link
      $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $buffer setPlacementStatus PLACED
      lappend link_buffers [list $name [$inst getName] $distance]
    }
  }
  puts "scan chains: [llength $link_buffers] links over $scan_link_buffer_um um from a stage with other loads buffered"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The wire column is the Manhattan length of the links, pins included.
set report $build/scan_chains.rpt
set file [open $report w]
puts $file "# scan chains of [$block getName], written by flow/scripts/scan_chains.tcl"
puts $file "# $total scan flops, [llength $first_stages] of them sample another clock, [dict size $second_stage] synchronizers kept with their second stage"
puts $file "# every stage is an SDFH, whose QN output inverts the shifted data"
puts $file [format "%-6s %-13s %-13s %-8s %-7s %-7s %-8s %s" chain scan_in scan_out clock length invert wire_um "first last"]
foreach chain $chains {
  lassign $chain index clock flops
  set points [list [scan_center [$block findBTerm "scan_in\[$index\]"]]]
  foreach inst $flops {
    lappend points [scan_center $inst]
  }
  lappend points [scan_center [$block findBTerm "scan_out\[$index\]"]]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  puts $file [format "%-6d %-13s %-13s %-8s %-7d %-7s %-8.0f %s %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
    $clock [llength $flops] [expr {[llength $flops] % 2 ? "yes" : "no"}] [expr {$wire / $units_per_micron}] \
    [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
}
foreach entry $link_buffers {
  lassign $entry name from distance
  puts $file [format "# link buffer %s after %s, link %.1f um" $name [string map {\\ ""} $from] $distance]
}
close $file
puts "scan chains: [llength $chains] chains, $total flops, report in $report"

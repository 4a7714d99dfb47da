# ============================================================================
# eco.tcl : repair on extracted parasitics, fill and final views
# ============================================================================

source flow/scripts/libraries.tcl
source flow/$level/clock.tcl
source flow/scripts/checks.tcl
# Legalization arguments of the level (clock.tcl), none by default
if {![info exists legalize_args]} {
  set legalize_args {}
}

# A round whose detailed route stopped on a pin without an access point, or
# left a short, goes on in a session of its own (eco_detailed_route,
# eco_route_check): FES_ECO_RESUME names the round, FES_ECO_RESUME_DB its
# database, repaired, legalized and globally routed, and FES_ECO_REROUTE_NETS
# a file with the nets to route again.
#
# Every repair round after the first of a session runs in a session of its
# own (FES_ECO_START names the round, FES_ECO_START_DB its database and
# FES_ECO_START_SPEF the extraction of the round before). The detailed router
# keeps what it read in one session: run a second time in a session, it began
# from 13,367 violations instead of about 2,500 (eco_detailed_route), and in
# run R11 the top's second round, in the session of its first, began its
# detailed route with 121 violations and came back with other wiring on five
# clock nets that both rounds had held as fixed metal.
set eco_script [info script]
set resume_round 0
set start_round 0
if {[info exists ::env(FES_ECO_RESUME)]} {
  set resume_round $::env(FES_ECO_RESUME)
  read_db $::env(FES_ECO_RESUME_DB)
} elseif {[info exists ::env(FES_ECO_START)]} {
  set start_round $::env(FES_ECO_START)
  read_db $::env(FES_ECO_START_DB)
} else {
  read_db $build/6_1_route.odb
}
set session_round [expr {$resume_round ? $resume_round : ($start_round ? $start_round : 1)}]
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $::env(DONT_USE_CELLS)

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold on ports from outside the chip, in a partition (input_hold.tcl)
# ----------------------------------------------------------------------------
source flow/scripts/input_hold.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction runs in a session of its own (extract.tcl), on the database as
# written here, so that this session's wires stay as the router wrote them.
# Each corner reads the SPEF on its own, since a single read left the fast
# corner's hold a few ps off the sign-off figure.
proc extract_corners {spef} {
  global build corners
  set db $build/6_eco_extract.odb
  write_db $db
  exec env FES_EXTRACT_DB=$db FES_EXTRACT_SPEF=$spef [info nameofexecutable] -exit -no_init -threads 1 \
    flow/scripts/extract.tcl >@ stdout 2>@ stderr
  file delete $db
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_slack {stage} {
  global reports corners
  report_worst_slack -max -digits 1 > $reports/${stage}_wns.rpt
  report_tns -max -digits 1 > $reports/${stage}_tns.rpt
  report_worst_slack -min -digits 1 > $reports/${stage}_hold.rpt
  foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/${stage}_ends_$corner.rpt
    puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# The constraints are read on the extraction. Their port delays name the
# register nearest the mean clock arrival (at_mean_arrival), which a session
# chooses once, when it reads them: run R11's fes_map ECO read them before its
# extraction, chose a register that lay 13 ps from the mean on the extraction,
# and read setup +13.4 ps and hold +8.2 ps where sign-off found -0.35 ps and
# -1.1 ps.
set constraints_read 0
proc read_eco_constraints {} {
  global sdc_func constraints_read
  read_constraints $sdc_func
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  tighten_outside_input_hold eco
  set constraints_read 1
}

if {$start_round} {
  foreach corner $corners {
    read_spef -corner $corner $::env(FES_ECO_START_SPEF)
  }
  read_eco_constraints
} elseif {!$resume_round} {
  extract_corners $build/6_1_route.spef
  read_eco_constraints
  report_slack 6_eco_before
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs on the extracted parasitics, legalizes only new and
# resized cells, removes the wires of the nets whose pins changed or moved
# and routes those nets alone: global route in its incremental mode (started
# ahead of the repair, so that it sees every net the repair touches), then
# the detailed router on the routed database, which keeps every other wire.
# The clock wiring is recorded before each round and compared after it.
# Run R6 removed and routed every signal wire again instead, and its reroute
# undid the repairs (fes_phy: bus_tx repaired to +15.1 ps came back at
# -9.9 ps, 25 slew misses and a short at an SRAM pin).
source flow/scripts/clock_hold.tcl

# Flat timing read hold inside a block a few ps worse than the block alone,
# so the hold margin stays in the block. At the top, flat timing of run R8
# read the captures of partition outputs (register read data and status into
# the top's stations) up to 1.7 ps short where the top's views left them
# within the margin of 8 ps, so the top repairs to 16 ps.
set eco_hold_margin 8
if {[llength $partitions]} {
  set eco_hold_margin 16
}
# Margins for what the repair cannot see: the repaired nets' new wires are
# estimated until they are routed and extracted. Buffer removal is left out:
# on fes_map it stopped the repair with a segmentation fault in the global
# router (GlobalRouter::getPinGridPositions).
set eco_setup_margin 10
set eco_slew_margin  20
set eco_rounds       3
# A round that changes fewer cells than this ends the repairs: the repair has
# stalled. In run R10, fes_map's second round changed 2 cells (setup -10.6 to
# -14.0 ps, hold unchanged), and its third stopped at once in repair_design
# (RSZ-0074, a global route that reached 1 of 5 pins of a net that no round
# had touched), as the third round of its R9 trial with the same repair did.
set eco_min_changes  5

# ----------------------------------------------------------------------------
# Top clock on extracted parasitics
# ----------------------------------------------------------------------------
# Its delay buffers were set on global-route parasitics (clock_match.tcl),
# which ran 30 to 40 ps over extraction in runs R4 and S2; the first round
# sets them again on the extraction (clock_balance.tcl).
if {[llength $partitions]} {
  source flow/scripts/clock_balance.tcl
}

proc clock_balanced {} {
  global partitions
  if {![llength $partitions]} {
    return 1
  }
  foreach need [clock_branch_needs] {
    if {[clock_steps $need]} {
      return 0
    }
  }
  return 1
}

proc eco_clean {round} {
  global corners
  if {$round == 1 && ![clock_balanced]} {
    return 0
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 0
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    return 0
  }
  return 1
}

# Repeaters on the long wires of the paths that repair_timing
# leaves within the setup margin. Its rebuffering estimates new wires by
# placement RC and kept, in fes_map's run R6, a 167 um wire from a scan
# chain's last register to its scan_out port whole (66 ps of wire delay).
# A wire longer than eco_repeater_distance from a driver to a load on such a
# path gets buffers at equal spacing on the straight line between them, the
# last driving that load alone.
set eco_repeater_distance 70.0
set eco_repeater_cell     BUFx16f_ASAP7_75t_SL
proc has_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc repeat_long_wires {margin} {
  global eco_repeater_distance eco_repeater_cell legalize_args
  # The paths' pin names first: the path objects do not outlive a query
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -slack_max [expr {$margin * 1e-12}]] {
    lappend paths [lmap pin [[$end path] pins] {get_full_name $pin}]
  }
  # Pins are read from the database: a Liberty property query on a path
  # pin crashed the ECO (Properties::getProperty) after repair_timing
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set pairs {}
  foreach names $paths {
    for {set i 0} {$i + 1 < [llength $names]} {incr i} {
      set load_name [lindex $names $i]
      set driver_name [lindex $names [expr {$i + 1}]]
      # Drivers are cell outputs; a load may be an output port, which at the
      # top has no buffer of its own (a scan chain's end 350 um from its
      # scan_out port took 633 ps of wire in the top's global route)
      set driver [$block findITerm $driver_name]
      if {$driver eq "NULL" || $driver eq ""} {
        continue
      }
      set net [$driver getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] eq "CLOCK"} {
        break
      }
      if {![$driver isOutputSignal]} {
        continue
      }
      set load [$block findITerm $load_name]
      if {$load eq "NULL" || $load eq ""} {
        set load [$block findBTerm $load_name]
        if {$load eq "NULL" || $load eq ""} {
          continue
        }
      } elseif {![$load isInputSignal]} {
        continue
      }
      lappend pairs [list $driver_name $load_name]
    }
  }
  insert_repeaters $pairs $eco_repeater_cell eco_repeater
}

# Buffers at equal spacing on the straight line from each driver pin to the
# load pin of the pair (names), the last driving that load alone, where the
# two are more than eco_repeater_distance apart.
# repair_timing -hold can give up on an endpoint that has setup to spare
# (RSZ-0064): in release 1.3's first layout of fes_map it left scan_in[2]
# into a scan input pin 4.0 ps short at FF, with 42.6 ps of setup at SS, and
# sign-off failed hold on it. Each endpoint still short of the hold margin at
# FF gets a buffer at its pin while its setup slack at SS stays above
# mend_setup_floor, for at most three buffers on a pin.
set mend_setup_floor 35.0
set mend_cell        BUFx2_ASAP7_75t_R

proc mend_hold {round} {
  global eco_hold_margin mend_setup_floor mend_cell block
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set mended 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Endpoints and slacks are read before any buffer goes in, since an
    # insertion leaves the path ends already found stale
    set short {}
    foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 50 -endpoint_path_count 1 \
                    -slack_max $eco_hold_margin] {
      lappend short [list [get_property $path endpoint] [get_property $path slack]]
    }
    set candidates {}
    foreach entry $short {
      lassign $entry pin hold
      set pin_name [get_full_name $pin]
      set setup_paths [find_timing_paths -to $pin -path_delay max -scenes SS]
      if {![llength $setup_paths]} {
        continue
      }
      set setup [get_property [lindex $setup_paths 0] slack]
      if {$setup < $mend_setup_floor} {
        puts [format "eco round %d: hold of %s left at %.1f ps, setup %.1f ps at SS" $round $pin_name $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getInst] isDoNotTouch]} {
        continue
      }
      lappend candidates [list $pin $pin_name $hold $setup $iterm]
    }
    if {![llength $candidates]} {
      break
    }
    # The buffer stands at the net's driver, so that its input is fast and the
    # net's wire lies on its output: in a trial on fes_map, a buffer at the
    # register took a 62 um wire's 82 ps slew at its input and cost 45 ps of
    # setup at SS for 8 ps of hold at FF.
    foreach candidate $candidates {
      lassign $candidate pin pin_name hold setup iterm
      lassign [[$iterm getInst] getLocation] x y
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] x y
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        set box [$port getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set name mend_hold_${round}_[incr mended]
      insert_buffer -buffer_cell $mend_cell -load_pins $pin \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $name -net_name ${name}_net
      puts [format "eco round %d: buffer %s at %s, hold %.1f ps at FF, setup %.1f ps at SS" $round $name \
        $pin_name $hold $setup]
    }
  }
  return $mended
}

proc insert_repeaters {pairs cell prefix} {
  global eco_repeater_distance legalize_args
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set done [dict create]
  set count 0
  foreach pair [lsort -unique $pairs] {
    lassign $pair driver_name load_name
    set driver [$block findITerm $driver_name]
    set net [$driver getNet]
    set net_name [$net getName]
    if {[dict exists $done $net_name,$load_name] || [$net isDoNotTouch]} {
      continue
    }
    set load_term [$block findITerm $load_name]
    if {$load_term eq "NULL" || $load_term eq ""} {
      set load_term [$block findBTerm $load_name]
      set load [sta::get_port_pin [get_ports $load_name]]
    } else {
      set load [get_pins $load_name]
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set box [$load_term getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$length <= $eco_repeater_distance} {
      continue
    }
    dict set done $net_name,$load_name 1
    if {!$count && [has_macros]} {
      # insert_buffer -location reads the legalizer's macro grid, and crashed
      # in Opendp::pointOffMacro in a session with macros that had not
      # legalized yet. Legalizing here also places the repairs' new cells.
      detailed_placement {*}$legalize_args
    }
    set repeaters [expr {int(ceil($length / $eco_repeater_distance)) - 1}]
    set target $load
    for {set j $repeaters} {$j >= 1} {incr j -1} {
      set f [expr {double($j) / ($repeaters + 1)}]
      set name ${prefix}_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $target \
        -location [list [expr {$dx + ($lx - $dx) * $f}] [expr {$dy + ($ly - $dy) * $f}]] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the name given: the new buffer
      # is found as the driver of the target's net
      set buffer_output [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]
      set target [get_pins [file dirname [get_full_name $buffer_output]]/A]
    }
    puts [format "eco: %d repeaters on %s, %.1f um from %s to %s" $repeaters $net_name $length \
      $driver_name $load_name]
  }
  return $count
}


# The detailed router of the ECO, on the nets that lost their wires. It stops
# with DRT-1231 when a pin of a net that it has to rip up has no access point
# inside the routing window that holds the pin. In the top's first ECO round
# that was the scan enable pin of an untouched register whose net the router
# ripped up beside a repaired net; the same database with that one net's wire
# removed and its global route made again routed past the point of failure.
# Such a net is therefore routed again from a new global route. The router
# stopped this way leaves the session's database without the wires that it
# had read, and run a second time in the same session it began from 13,367
# violations instead of about 2,500, so the database is written before each
# run, and the round goes on in a new session of this script from that copy,
# with the net named in FES_ECO_REROUTE_NETS, at most three times. A held clock
# net is never released for this: the round stops.
proc eco_detailed_route {round} {
  global reports block build fixed_clocks eco_script
  set log $reports/6_eco_${round}_route.log
  set depth [expr {[info exists ::env(FES_ECO_RESUME_COUNT)] ? $::env(FES_ECO_RESUME_COUNT) : 0}]
  set pre_route $build/6_eco_${round}_pre_route_$depth.odb
  write_db $pre_route
  set command [list detailed_route -output_drc $reports/6_eco_${round}_drc.rpt \
                 -drc_report_iter_step 5 -verbose 1]
  if {![catch {tee -file $log $command} message]} {
    file delete $pre_route
    return
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {$message ne "DRT-1231" || $depth >= 3 ||
      ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "eco round $round: the detailed router stopped ($message), see $log"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    error "eco round $round: the detailed router found no access point on $pin_name, which is on no net"
  }
  set net [$iterm getNet]
  if {$net in $fixed_clocks} {
    error "eco round $round: the detailed router found no access point on $pin_name of the held clock net [$net getName]"
  }
  puts "eco round $round: the detailed router found no access point on $pin_name (DRT-1231); the round goes on in a new session from $pre_route, with net [$net getName] routed again from a new global route"
  eco_resume $round $pre_route $depth [list [$net getName]]
}

# Goes on with the round in a new session from the database given, with the
# nets named routed again from a new global route
proc eco_resume {round database depth names} {
  global build eco_script
  set list_file $build/6_eco_${round}_reroute_$depth.txt
  set stream [open $list_file w]
  puts $stream [join $names "\n"]
  close $stream
  exec env -u FES_ECO_START -u FES_ECO_START_DB -u FES_ECO_START_SPEF \
    FES_ECO_RESUME=$round FES_ECO_RESUME_DB=$database FES_ECO_RESUME_COUNT=[expr {$depth + 1}] \
    FES_ECO_REROUTE_NETS=$list_file \
    [info nameofexecutable] -exit -no_init -threads [ord::thread_count] $eco_script >@ stdout 2>@ stderr
  file delete $database $list_file
  exit 0
}

# The router can end a round reporting no violation while a short against
# fixed metal remains: in release 1.3's first layout of fes_phy, the net of a
# new hold buffer crossed a held clock leaf on M2 through the round's last
# iterations, which cannot move fixed wires. The routed block is checked,
# and the nets of every short, held clock nets among them, are routed again
# in a new session, at most three times. Only shorts are taken: the same
# check reports spacing and end-of-line markers on non-default-rule and SRAM
# pin shapes that the router and sign-off read as clean.
proc eco_route_check {round} {
  global reports block build
  set depth [expr {[info exists ::env(FES_ECO_RESUME_COUNT)] ? $::env(FES_ECO_RESUME_COUNT) : 0}]
  set report $reports/6_eco_${round}_check_$depth.rpt
  set post_route $build/6_eco_${round}_post_route_$depth.odb
  write_db $post_route
  file delete $report
  exec env FES_CHECK_DB=$post_route FES_CHECK_REPORT=$report \
    [info nameofexecutable] -exit -no_init -threads [ord::thread_count] flow/scripts/route_check.tcl \
    > $reports/6_eco_${round}_check_$depth.log 2>@ stderr
  if {![file exists $report]} {
    error "eco round $round: the rule check wrote no report, see $reports/6_eco_${round}_check_$depth.log"
  }
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set names {}
  set shorts 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![string match "violation type: Short*" [string trim [lindex $lines $i]]]} {
      continue
    }
    incr shorts
    set sources [string trim [lindex $lines [expr {$i + 1}]]]
    if {![string match "srcs:*" $sources]} {
      error "eco round $round: unparsed line after a short in $report: $sources"
    }
    # Net names keep their escaped brackets, so they are not read as a list
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "eco round $round: $report names $source, which the block does not hold"
      }
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "eco round $round: $shorts shorts in the routed block ($report)"
  if {!$shorts} {
    file delete $post_route
    return
  }
  if {$depth >= 3 || ![llength $names]} {
    error "eco round $round: $shorts shorts left after the detailed route, see $report"
  }
  puts "eco round $round: the round goes on in a new session from $post_route, with [llength $names] nets of its shorts routed again: [lrange $names 0 5]"
  eco_resume $round $post_route $depth $names
}

# Tie nets of the top. Synthesis puts every constant of a level on one tie
# cell for each value, so at the top one TIEHI drives the partitions' ft_enable
# pins and the reset synchronizers' D and SETN pins across the band, and in
# run R8 those pins read 549 ps of slew (limit 320 ps) on the extraction. A
# tie net whose farthest load lies more than eco_repeater_distance from its
# tie cell gives each group of standard-cell loads within 20 um of each other
# a tie cell of its own beside them; partition pins and ports stay on the
# original tie cell. The partitions have no tie cells. Returns the original
# tie cells, whose nets are routed again.
proc split_tie_nets {} {
  global eco_repeater_distance
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set split_ties {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]] || [string match *u_revision.g_bit* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    lassign [$inst getLocation] tx ty
    set farthest 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      set farthest [expr {max($farthest, abs($x - $tx / $micron) + abs($y - $ty / $micron))}]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$farthest <= $eco_repeater_distance || ![llength $loads]} {
      continue
    }
    # Groups of loads within 20 um of the group's first load
    while {[llength $loads]} {
      lassign [lindex $loads 0] first fx fy
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= 20.0} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set name tie_split_[incr count]
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation [expr {int(($fx - 1.0) * $micron)}] [expr {int($fy * $micron)}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $tie_net
      }
      puts [format "eco: tie cell %s for %d loads of %s, %.1f um from its tie cell" $name [llength $group] \
        [$net getName] [expr {abs($fx - $tx / $micron) + abs($fy - $ty / $micron)}]]
    }
    lappend split_ties [$inst getName]
  }
  return $split_ties
}

# At the top, new and resized cells are kept off the clock wiring on M1 and
# M2 while they are legalized. In run R8 a hold buffer legalized under a clock
# leaf net's M2 wire, which the round held as fixed metal, left a short on M2
# between that net and the buffer's input net that the router's own count
# did not show (0 violations) and sign-off's routing check found. Placement
# blockages over those shapes (0.05 um wider on each side) stand while the
# new cells are legalized and are removed after. The partitions are left as
# their signed-off runs R7 built them: their routing checks pass.
proc clock_keep_off {} {
  global partitions
  set blockages {}
  if {![llength $partitions]} {
    return $blockages
  }
  set block [ord::get_db_block]
  set margin [expr {int(0.05 * [$block getDbUnitsPerMicron])}]
  foreach net [clock_hold::clock_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [clock_hold::shapes $wire] {
      if {[lindex $shape 0] ne "rect" || [[lindex $shape 1] getName] ni {M1 M2}} {
        continue
      }
      lassign [lrange $shape 2 5] x0 y0 x1 y1
      lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                           [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  puts "eco: [llength $blockages] placement blockages over the clock wiring on M1 and M2"
  return $blockages
}

proc clock_wiring {} {
  set wiring [dict create]
  foreach net [clock_hold::clock_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wiring [$net getName] [clock_hold::shapes $wire]
    }
  }
  return $wiring
}

for {set round $session_round} {$round <= $eco_rounds} {incr round} {
  if {$round == $resume_round} {
    # The round's repairs, legalization and global route were made in the
    # session before, whose router found no access point on a pin of a net,
    # or left a short: the nets listed in FES_ECO_REROUTE_NETS are routed
    # again from a new global route.
    # The nets without wires are the ones to route, and the clock nets with
    # wires the untouched ones.
    set stream [open $::env(FES_ECO_REROUTE_NETS)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco round $round: net $name has no wire to route again"
      }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_eco_${round}_resume_congestion.rpt
    set dirty [dict create]
    foreach net [$block getNets] {
      if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set dirty [$net getName] 1
      }
    }
    set clocks_before [clock_wiring]
    puts "eco round $round: resumed with [dict size $dirty] nets to route"
  } else {
  if {[eco_clean $round]} {
    puts "eco: round $round not needed, timing and electrical limits met on the extraction"
    break
  }
  if {$round > 1 && [info exists changed] && $changed < $eco_min_changes} {
    puts "eco: round $round not run, round [expr {$round - 1}] changed only $changed cells (fewer than $eco_min_changes)"
    break
  }
  if {$round > $session_round} {
    set start_db $build/6_eco_${round}_start.odb
    write_db $start_db
    puts "eco: round $round goes on in a session of its own from $start_db"
    # A round of its own starts afresh: a session that a resumed round left
    # must not pass its resume settings on
    exec env -u FES_ECO_RESUME -u FES_ECO_RESUME_DB -u FES_ECO_RESUME_COUNT -u FES_ECO_REROUTE_NETS \
      FES_ECO_START=$round FES_ECO_START_DB=$start_db FES_ECO_START_SPEF=$round_spef \
      [info nameofexecutable] -exit -no_init -threads [ord::thread_count] $eco_script >@ stdout 2>@ stderr
    file delete $start_db $round_spef
    exit 0
  }
  # The cells as routed, to find what the repair adds, resizes or moves
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set clocks_before [clock_wiring]

  global_route -start_incremental
  # The top's clock delay buffers are set once, in the first round. The
  # router keeps a net that it read as fixed metal fixed for the rest of the
  # session and writes no new wiring for it, so after the first round no cell
  # on a held clock net may change: they are kept from the repairs.
  if {$round == 1} {
    foreach name [split_tie_nets] {
      dict unset routed $name
    }
    if {[llength $partitions]} {
      clock_rebalance "eco round $round" 1
    }
  } else {
    # A session of its own: the clock nets held are all that have wires
    if {![info exists fixed_clocks]} {
      set fixed_clocks {}
      foreach net [clock_hold::clock_nets] {
        if {[$net getWire] ne "NULL"} {
          lappend fixed_clocks $net
        }
      }
    }
    set held_cells {}
    foreach net $fixed_clocks {
      foreach iterm [$net getITerms] {
        lappend held_cells [[$iterm getInst] getName]
      }
    }
    set_dont_touch [get_cells [lsort -unique $held_cells]]
    puts "eco round $round: [llength [lsort -unique $held_cells]] cells on held clock nets kept from the repairs"
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
  repeat_long_wires $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  mend_hold $round

  # Only new and resized cells may move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set keep_off [clock_keep_off]
  detailed_placement {*}$legalize_args
  foreach blockage $keep_off {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires
  set changed 0
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      dict set dirty [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco round $round: $changed cells new, resized or moved, [dict size $dirty] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_eco_${round}_congestion.rpt
  }
  # The untouched clock nets are fixed metal for the router: in a trial of
  # this round on fes_phy, its repair of markers rerouted a clock leaf net
  # that the round had not touched.
  set fixed_clocks {}
  foreach net [clock_hold::clock_nets] {
    if {![dict exists $dirty [$net getName]] && [$net getWire] ne "NULL"} {
      lappend fixed_clocks $net
    }
  }
  clock_hold::set_wire_type $fixed_clocks FIXED
  eco_detailed_route $round
  clock_hold::set_wire_type $fixed_clocks ROUTED
  eco_route_check $round
  set unrouted {}
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "eco round $round: [llength $unrouted] nets left without wires: [lrange $unrouted 0 4]"
  }
  if {[check_antennas -report_file $reports/6_eco_antennas.rpt]} {
    error "antenna violations after the ECO route, see $reports/6_eco_antennas.rpt"
  }

  # The clock nets that the round did not touch keep their wiring
  set clocks_after [clock_wiring]
  set moved {}
  set kept 0
  dict for {name shapes} $clocks_before {
    if {[dict exists $dirty $name]} {
      continue
    }
    if {![dict exists $clocks_after $name] || [dict get $clocks_after $name] ne $shapes} {
      lappend moved $name
    } else {
      incr kept
    }
  }
  if {[llength $moved]} {
    error "eco round $round: [llength $moved] clock nets that the round did not touch came back with other wiring: [lrange $moved 0 4]"
  }
  puts "eco round $round: wiring of $kept untouched clock nets unchanged, [expr {[dict size $clocks_before] - $kept}] clock nets routed again"

  set round_spef $build/6_eco_${round}.spef
  extract_corners $round_spef
  if {!$constraints_read} {
    read_eco_constraints
  }
  report_slack 6_eco_$round
}
if {[info exists round_spef]} {
  file delete $round_spef
}

# The cells on held clock nets were kept from the repairs of the later
# rounds as dont_touch, and global_connect passes over such cells: in
# fes_phy's second round, 330 clock buffers added after the floorplan kept
# their supply pins on no net. Apart from the spares, no stage before the ECO
# marks a cell dont_touch (a resumed session reads them held from its
# database), so every such cell is released before the fill and its
# global_connect. The spare logic and tie cells stay held, since their
# supplies were connected as they were made, at global placement, and so do
# the metal revision cells, held since the power grid stage (revision.tcl).
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && !([string match spare_c* [$inst getName]] && ![string match spare_c*_sdfh_* [$inst getName]]) &&
      ![regexp {u_revision\.g_bit\\?\[[0-9]+\\?\]\.u_(tie|opposite)$} [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "eco: $released held cells released before the fill"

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
extract_corners $build/6_final.spef

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.rpt
report_slack 6_final
report_clock_skew -setup -digits 1 > $reports/6_final_skew.rpt
# The mean register arrival from the clock pin, per corner, on the final
# extraction and the sign-off SDC (BUFx2 driving the clk port). The top
# matches its pins to the views' own figure instead (views.tcl), which has no
# driving cell: fes_map's clk port drives 19.5 fF, where the BUFx2 alone
# takes 84 ps that the top's clock buffer does not.
foreach corner $corners {
  puts [format "clock insertion at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_design_area

save_image -resolution 0.1 -display_option {Nets/Power false} $build/6_final_full.png
exec convert $build/6_final_full.png -resize 800x800 -colors 64 $build/6_final.png
file delete $build/6_final_full.png

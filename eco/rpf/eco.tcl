# ============================================================================
# eco.tcl : remote PHY fault on the spares of release 1.1's fes_phy
# ============================================================================

source flow/scripts/libraries.tcl
source flow/$level/clock.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_hold.tcl

set base $::env(FES_ECO_BASE)
read_db $base/6_final.odb
source $build/eco_nets.tcl
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
proc placement {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set base_places [placement]

# ----------------------------------------------------------------------------
# Spares and nets by name
# ----------------------------------------------------------------------------
set record [dict create]
set stream [open $base/spares.tsv]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name master
  dict set record $name $master
}
close $stream

set used      {}
set functions [dict create]
set dirty     [dict create]
set held_ties [dict create]

# A spare is taken only as the record names it, with every input still on
# its cluster's tie nets and its output open.
proc take_spare {name function} {
  global block record used functions held_ties
  if {![dict exists $record $name]} {
    error "eco: $name is not in the spare record"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $record $name]} {
    error "eco: $name is not the recorded [dict get $record $name]"
  }
  if {$name in $used} {
    error "eco: $name is taken twice"
  }
  set cluster [join [lrange [split $name _] 0 1] _]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match ${cluster}_* [$net getName]]} {
        error "eco: $name/$pin is not on a tie net of $cluster"
      }
      dict set held_ties [$net getName] 1
      $net setDoNotTouch 0
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_c*_sdfh_*_scan [$net getName]]} {
      error "eco: output $name/$pin already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  lappend used $name
  dict set functions $name $function
  return $inst
}

proc base_net {key} {
  global block eco_net
  set net [$block findNet $eco_net($key)]
  if {$net eq "NULL"} {
    error "eco: net $eco_net($key) ($key) is not in the base"
  }
  return $net
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc tie_net {cluster tie} {
  global block held_ties
  set net [$block findNet ${cluster}_$tie]
  if {$net eq "NULL"} {
    error "eco: tie net ${cluster}_$tie is missing"
  }
  dict set held_ties [$net getName] 1
  $net setDoNotTouch 0
  return $net
}

proc attach {inst pin net} {
  global dirty
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set dirty [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set dirty [$net getName] 1
}

# The database keeps the brackets of a Verilog name escaped
proc register_of {name} {
  global block
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

set overhead_register [register_of {u_tx_overhead.overhead_block[12]}]
set rdata_register    [register_of {u_regs.reg_rdata[3]}]
foreach {register key} [list $overhead_register tx_next_state $rdata_register read_next_state] {
  if {[[$register findITerm D] getNet] ne [base_net $key]} {
    error "eco: [$register getName]/D is not on $eco_net($key)"
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Sent RPF
# ----------------------------------------------------------------------------
# overhead_block[12] takes !mf_locked at index 0, beside its CRC term at
# index 1. The lock register lies about 100 um from the transmit overhead,
# so its new load is driven by a spare buffer beside it.
set lock_buffer [take_spare spare_c14_buf_0  "multiframe lock to the transmit overhead"]
set tx_term     [take_spare spare_c03_nor2_0 "index 0 and out of multiframe lock"]
set tx_next     [take_spare spare_c03_ao22_0 "next state of overhead_block\[12\]"]

set lock_net [new_net rpf_tx_mf_locked]
attach $lock_buffer A [base_net rx_mf_locked]
attach $lock_buffer Y $lock_net

set term_net [new_net rpf_tx_term]
attach $tx_term A [base_net tx_index_zero_n]
attach $tx_term B $lock_net
attach $tx_term Y $term_net

set next_net [new_net rpf_tx_next]
attach $tx_next A1 $term_net
attach $tx_next A2 [base_net tx_reset]
attach $tx_next B1 [base_net tx_next_state]
attach $tx_next B2 [tie_net spare_c03 hi]
attach $tx_next Y $next_net
attach $overhead_register D $next_net

# ----------------------------------------------------------------------------
# Received RPF
# ----------------------------------------------------------------------------
# rx_block0[12] lies at the far corner from the take register, so it comes
# through two spare buffers. The register holds its value unless take is
# set, and its reset is in the logic, since SDFHx1 has no reset pin.
set rx_register [take_spare spare_c14_sdfh_0  "received RPF (RX_OVERHEAD\[3\])"]
set take_invert [take_spare spare_c14_inv_0   "take"]
set rx_hold     [take_spare spare_c14_ao22_0  "hold multiplexer, inverted"]
set rx_reset    [take_spare spare_c14_nor2_0  "synchronous reset"]
set near_buffer [take_spare spare_c00_buf_0   "rx_block0\[12\] towards the received RPF"]
set far_buffer  [take_spare spare_c08_buf_0   "rx_block0\[12\] towards the received RPF"]
set rpf_n       [[$rx_register findITerm QN] getNet]

set block0_near [new_net rpf_rx_block0_near]
set block0_far  [new_net rpf_rx_block0_far]
attach $near_buffer A [base_net rx_block0_12_n]
attach $near_buffer Y $block0_near
attach $far_buffer A $block0_near
attach $far_buffer Y $block0_far

set take_net [new_net rpf_rx_take]
attach $take_invert A [base_net rx_take_n]
attach $take_invert Y $take_net

set hold_net [new_net rpf_rx_hold_n]
attach $rx_hold A1 $take_net
attach $rx_hold A2 $block0_far
attach $rx_hold B1 [base_net rx_take_n]
attach $rx_hold B2 $rpf_n
attach $rx_hold Y $hold_net

set rx_next [new_net rpf_rx_next]
attach $rx_reset A $hold_net
attach $rx_reset B [base_net rx_reset_n]
attach $rx_reset Y $rx_next
attach $rx_register D $rx_next

# ----------------------------------------------------------------------------
# RX_OVERHEAD read
# ----------------------------------------------------------------------------
set address_nand [take_spare spare_c15_nand2_0 "RX_OVERHEAD address, inverted"]
set read_term    [take_spare spare_c15_nor2_0  "RX_OVERHEAD\[3\] read term"]
set read_next    [take_spare spare_c15_ao22_0  "next state of reg_rdata\[3\]"]

set address_net [new_net rpf_read_address_n]
attach $address_nand A [base_net address_upper]
attach $address_nand B [base_net address_lower]
attach $address_nand Y $address_net

set read_net [new_net rpf_read_term]
attach $read_term A $address_net
attach $read_term B $rpf_n
attach $read_term Y $read_net

set rdata_net [new_net rpf_read_next]
attach $read_next A1 [base_net read_strobe]
attach $read_next A2 $read_net
attach $read_next B1 [base_net read_next_state]
attach $read_next B2 [tie_net spare_c15 hi]
attach $read_next Y $rdata_net
attach $rdata_register D $rdata_net

# ----------------------------------------------------------------------------
# Holds
# ----------------------------------------------------------------------------
foreach name $used {
  if {![string match *_sdfh_* $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
foreach name [dict keys $held_ties] {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $used] spares taken, [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_eco_rpf_congestion.rpt

set held_clocks {}
foreach net [clock_hold::clock_nets] {
  if {![dict exists $dirty [$net getName]] && [$net getWire] ne "NULL"} {
    lappend held_clocks $net
  }
}
set clocks_before [dict create]
foreach net $held_clocks {
  dict set clocks_before [$net getName] [clock_hold::shapes [$net getWire]]
}
clock_hold::set_wire_type $held_clocks FIXED
detailed_route -output_drc $reports/6_eco_rpf_drc.rpt -drc_report_iter_step 5 -verbose 1
clock_hold::set_wire_type $held_clocks ROUTED

set unrouted {}
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets left without wires: [lrange $unrouted 0 4]"
}
if {[check_antennas -report_file $reports/6_eco_rpf_antennas.rpt]} {
  error "eco: antenna violations after the route, see $reports/6_eco_rpf_antennas.rpt"
}
set moved {}
foreach net $held_clocks {
  if {[clock_hold::shapes [$net getWire]] ne [dict get $clocks_before [$net getName]]} {
    lappend moved [$net getName]
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] clock nets came back with other wiring: [lrange $moved 0 4]"
}
puts "eco: wiring of [llength $held_clocks] clock nets unchanged"

# Every cell and fill cell of the base, and no other, where it was
set after [placement]
set changed {}
dict for {name place} $base_places {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    lappend changed $name
  }
}
foreach name [dict keys $after] {
  if {![dict exists $base_places $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "eco: [llength $changed] cells added, removed, moved or resized: [lrange $changed 0 4]"
}
puts "eco: [dict size $after] cells, each with the base's master, place and orientation"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
file copy -force $base/spares.tsv $build/spares.tsv
set stream [open $build/eco_spares.tsv w]
puts $stream "# spare cells taken into use by eco/rpf/eco.tcl"
puts $stream "# name\tmaster\tfunction\tconnections"
foreach name $used {
  set inst [$block findInst $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend connections "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $stream [join [list $name [[$inst getMaster] getName] [dict get $functions $name] [join $connections " "]] "\t"]
}
close $stream
set stream [open $build/eco_nets.txt w]
puts $stream "# nets routed again by eco/rpf/eco.tcl"
foreach name [lsort [dict keys $dirty]] {
  puts $stream $name
}
close $stream
puts "eco: [dict size $dirty] nets routed again, listed in $build/eco_nets.txt"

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

exec env FES_EXTRACT_DB=$build/6_final.odb FES_EXTRACT_SPEF=$build/6_final.spef \
  [info nameofexecutable] -exit -no_init -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.rpt
set rpf_pins [list [$overhead_register getName]/D [$rdata_register getName]/D [$rx_register getName]/D]
report_checks -path_delay max -through [get_pins $rpf_pins] -fields {slew cap fanout} -digits 1 > $reports/6_eco_rpf_paths.rpt
report_checks -path_delay min -through [get_pins $rpf_pins] -fields {slew cap fanout} -digits 1 > $reports/6_eco_rpf_hold_paths.rpt
foreach corner $corners {
  puts [format "eco at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
foreach corner $corners {
  puts [format "clock insertion at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

save_image -resolution 0.1 -display_option {Nets/Power false} $build/6_final_full.png
exec convert $build/6_final_full.png -resize 800x800 -colors 64 $build/6_final.png
file delete $build/6_final_full.png

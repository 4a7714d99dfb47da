# ============================================================================
# trial.tcl : metal revision trial, one bit moved to its opposite tie
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/clock_hold.tcl

set base $::env(FES_TRIAL_BASE)
set bit  [expr {[info exists ::env(FES_TRIAL_BIT)] ? $::env(FES_TRIAL_BIT) : 0}]
read_db $base/6_final.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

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
# The bit's pair
# ----------------------------------------------------------------------------
# The database keeps the brackets of the Verilog names escaped
set pair [dict create]
foreach inst [$block getInsts] {
  if {[regexp "u_revision\\.g_bit\\\\?\\\[$bit\\\\?\\\]\\.u_(tie|opposite)\$" [$inst getName] -> role]} {
    dict set pair $role $inst
  }
}
foreach role {tie opposite} {
  if {![dict exists $pair $role]} {
    error "trial: bit $bit has no u_$role cell"
  }
}
set tie      [dict get $pair tie]
set opposite [dict get $pair opposite]
if {![string match TIELO* [[$tie getMaster] getName]] || ![string match TIEHI* [[$opposite getMaster] getName]]} {
  error "trial: bit $bit is not a TIELO driving beside an open TIEHI"
}
set tie_pin      [$tie findITerm L]
set opposite_pin [$opposite findITerm H]
set net          [$tie_pin getNet]
if {$net eq "NULL" || [$opposite_pin getNet] ne "NULL"} {
  error "trial: [$tie getName] must drive the bit and [$opposite getName] must be open"
}
if {![$net isDoNotTouch] || ![$tie isDoNotTouch] || ![$opposite isDoNotTouch]} {
  error "trial: the revision cells of bit $bit and their net are not held dont_touch"
}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts "trial: bit $bit net [$net getName] moves from [$tie getName]/L to [$opposite getName]/H, loads $loads"

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The holds are lifted for the change alone and set again at once
global_route -start_incremental

$net setDoNotTouch 0
$tie setDoNotTouch 0
$opposite setDoNotTouch 0
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
$tie_pin disconnect
$opposite_pin connect $net
$net setDoNotTouch 1
$tie setDoNotTouch 1
$opposite setDoNotTouch 1

global_route -end_incremental -congestion_report_file $reports/trial_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the net
# ----------------------------------------------------------------------------
# The clock wiring is written back as fixed metal, which the router never rips up
set held_clocks {}
foreach clock [clock_hold::clock_nets] {
  if {[$clock getWire] ne "NULL"} {
    lappend held_clocks $clock
  }
}
set clocks_before [dict create]
foreach clock $held_clocks {
  dict set clocks_before [$clock getName] [clock_hold::shapes [$clock getWire]]
}
clock_hold::set_wire_type $held_clocks FIXED
detailed_route -output_drc $reports/trial_drc.rpt -drc_report_iter_step 5 -verbose 1
clock_hold::set_wire_type $held_clocks ROUTED

if {[$net getWire] eq "NULL"} {
  error "trial: net [$net getName] has no wire after the detailed route"
}
set moved {}
foreach clock $held_clocks {
  if {[clock_hold::shapes [$clock getWire]] ne [dict get $clocks_before [$clock getName]]} {
    lappend moved [$clock getName]
  }
}
if {[llength $moved]} {
  error "trial: [llength $moved] clock nets came back with other wiring: [lrange $moved 0 4]"
}
puts "trial: wiring of [llength $held_clocks] clock nets unchanged"

# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------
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
  error "trial: [llength $changed] cells added, removed, moved or resized: [lrange $changed 0 4]"
}
if {[$tie_pin getNet] ne "NULL" || [$opposite_pin getNet] ne $net} {
  error "trial: the bit's net is not on [$opposite getName]/H alone"
}
puts "trial: [dict size $after] cells, each with the base's master, place, orientation and status"

# ----------------------------------------------------------------------------
# Views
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
puts "trial: wrote $build/6_final.odb, 6_final.def and 6_final.v"

# ============================================================================
# estimate_parasitics.tcl : netlist and placement parasitics of one database
# ============================================================================

suppress_message STA 1212
set check(corner) $::env(CHECK_CORNER)
source [file dirname [info script]]/liberty.tcl

read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Taps and fillers have no signal pins and stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && [lsearch $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "estimated [$block getName]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

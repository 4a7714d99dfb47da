# ============================================================================
# power_pins.tcl : a partition's supply pins where the top's grid lands
# ============================================================================
# pdngen makes every strap on the partition's pin layer one pin, as long as
# the partition. The top's grid reaches those straps only where its next
# layer up crosses them, and the static drop analysis (the top's sign-off
# and psm) feeds each pin's share of the partition's power into the middle
# of the pin: in run R8 the current of each fes_phy entered its M5 straps at
# half height and ran up to 3.4 um of 0.12 um M5 to the nearest M6 strap
# of the top (5.95% drop at the top, limit 2%). On the R8 top layout with
# the pins cut to the crossings, psm read 0.81% (same powers).
#
# This stage gives each strap on the pin layer one short pin at every
# crossing with the top's strap of the same net, centred on it. It reads the
# ECO's routed database (6_eco.odb) and writes the final database and DEF
# (6_final.odb, 6_final.def) beside it, never over its input, so that the
# stage stamps, which hash the files each stage reads, see a new ECO result;
# the straps, cells and wires stay as they are. The top's pdn.tcl stops if a
# partition pin gets no via.
#
# Crossing centres in partition coordinates, at the partition's place in the
# top (all instances of a master share their y, and MY leaves y as it is):
#   fes_phy  M5 pins, the top's M6 straps (pitch 10.8 um) at top y 1.977
#            (VDD) and 1.593 (VSS), partition origin y 1.104
#   fes_map  M6 pins, the top's M7 straps (pitch 10.8 um) at top x 3.752
#            (VDD) and 3.080 (VSS), partition origin x 96.336
# The top's grid (flow/fes_top/pdn.tcl, settings.tcl) fixes those figures.

source flow/scripts/libraries.tcl

set power_pin_rules {
  fes_phy {layer M5 axis y pitch 10.8 VDD 0.873 VSS 0.489}
  fes_map {layer M6 axis x pitch 10.8 VDD 4.616 VSS 3.944}
}
# Length of each pin along its strap, centred on the crossing
set power_pin_length 1.2

if {![dict exists $power_pin_rules $level]} {
  error "power_pins.tcl: no rule for level $level"
}
set rule [dict get $power_pin_rules $level]

read_db $build/6_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set layer [$tech findLayer [dict get $rule layer]]
set axis [dict get $rule axis]
set pitch [expr {round([dict get $rule pitch] * $micron)}]
set half [expr {round($power_pin_length * $micron / 2.0)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set first [expr {round([dict get $rule $net_name] * $micron)}]
  # The straps on the pin layer, from the special wiring
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    error "power_pins.tcl: $net_name has no strap on [$layer getName]"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "power_pins.tcl: no $net_name port"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set count 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$axis eq "y"} {
      set low $y0
      set high $y1
    } else {
      set low $x0
      set high $x1
    }
    set k [expr {int(ceil(double($low + $half - $first) / $pitch))}]
    for {set centre [expr {$first + $k * $pitch}]} {$centre + $half <= $high} {incr centre $pitch} {
      if {$centre - $half < $low} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      if {$axis eq "y"} {
        odb::dbBox_create $pin $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]
      } else {
        odb::dbBox_create $pin $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
      }
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {!$count} {
    error "power_pins.tcl: no crossing of the top's grid on any $net_name strap"
  }
  puts [format "power_pins: %s %d pins on %d straps of %s" $net_name $count [llength $straps] [$layer getName]]
}

write_db $build/6_final.odb
write_def $build/6_final.def

# ============================================================================
# port_stubs.tcl : the top's ports that run straight onto partition pins
# ============================================================================
# Report, not a check: for every port of the top whose net reaches only
# partition pins (no cell of the top), the port group, its count and the
# distance from the port to the farthest partition pin on its net (centre to
# centre, Manhattan). Run on a routed top:
#   FES_LEVEL=fes_top FES_BUILD=build/fes_top PORT_STUBS_DB=build/fes_top/6_final.odb \
#     openroad -exit -no_init checks/port_stubs.tcl

source flow/scripts/libraries.tcl
read_db $::env(PORT_STUBS_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set total 0
set straight 0
set groups [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr total
  set cells 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr partitions
    } else {
      incr cells
    }
  }
  if {!$partitions || $cells || [llength [$net getBTerms]] != 1} {
    continue
  }
  incr straight
  set port [$bterm getBBox]
  set distance 0.0
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set d [expr {(abs(([$port xMin] + [$port xMax]) - ([$pin xMin] + [$pin xMax])) +
                  abs(([$port yMin] + [$port yMax]) - ([$pin yMin] + [$pin yMax]))) / 2.0 / $micron}]
    set distance [expr {max($distance, $d)}]
  }
  regsub {\[.*} [$bterm getName] {} group
  dict lappend groups $group $distance
}
puts "PORTS $total"
puts "STRAIGHT $straight"
dict for {group distances} $groups {
  set distances [lsort -real $distances]
  puts [format "GROUP %-22s %5d %7.1f %7.1f" $group [llength $distances] [lindex $distances 0] [lindex $distances end]]
}

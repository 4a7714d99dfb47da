# ============================================================================
# port_stubs.tcl : the top's ports that run straight onto partition pins
# ============================================================================
# Check. The plan runs the PHY and client ports straight onto the pins of the
# partitions, with no rows between those pins and the die edge, and each
# partition buffers its own ports (specification, section 11.7). Sign-off's
# electrical check reads a partition as its timing view at the top, so it
# counts such a port as meeting logic with no buffer; this check stands in
# for that item. For every port of the top whose net reaches only partition
# pins (no cell of the top):
#   - the distance from the port to the farthest partition pin on its net
#     (centres, Manhattan) is at most PORT_STUBS_LIMIT um (default 2.0);
#   - the partition's own sign-off run (build/signoff/MASTER/report.json, or
#     the run that PORT_STUBS_RUNS names for it, as MASTER=NAME pairs) passed
#     its port_buffers item, which finds a buffer at each of its ports.
# It prints each port group with its count and distances, and fails on a
# port over the limit or a partition without that passing item.
# Run on a routed top:
#   FES_LEVEL=fes_top FES_BUILD=build/fes_top PORT_STUBS_DB=build/fes_top/6_final.odb \
#     openroad -exit -no_init checks/port_stubs.tcl

source flow/scripts/libraries.tcl
read_db $::env(PORT_STUBS_DB)
set limit 2.0
if {[info exists ::env(PORT_STUBS_LIMIT)]} {
  set limit $::env(PORT_STUBS_LIMIT)
}
set signoff_dir build/signoff
if {[info exists ::env(PORT_STUBS_SIGNOFF)]} {
  set signoff_dir $::env(PORT_STUBS_SIGNOFF)
}
set runs [dict create]
if {[info exists ::env(PORT_STUBS_RUNS)]} {
  foreach pair $::env(PORT_STUBS_RUNS) {
    lassign [split $pair =] master run
    dict set runs $master $run
  }
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set total 0
set straight 0
set failures {}
set groups [dict create]
set masters [dict create]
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
      dict set masters [[[$iterm getInst] getMaster] getName] 1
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
  if {$distance > $limit} {
    lappend failures [format "%s runs %.1f um to its partition pin (limit %.1f um)" [$bterm getName] $distance $limit]
  }
  regsub {\[.*} [$bterm getName] {} group
  dict lappend groups $group $distance
}

# Each partition's own run found a buffer at each of its ports
foreach master [dict keys $masters] {
  set run $master
  if {[dict exists $runs $master]} {
    set run [dict get $runs $master]
  }
  set report $signoff_dir/$run/report.json
  if {![file exists $report]} {
    lappend failures "no sign-off report of $master at $report"
    continue
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {"name":\s*"port_buffers",\s*"status":\s*"([a-z]+)"} $text -> status]} {
    lappend failures "$report has no port_buffers item"
  } elseif {$status ne "pass"} {
    lappend failures "$master's port_buffers item is $status in $report"
  } else {
    puts "PARTITION $master port_buffers pass ($report)"
  }
}

puts "PORTS $total"
puts "STRAIGHT $straight"
dict for {group distances} $groups {
  set distances [lsort -real $distances]
  puts [format "GROUP %-22s %5d %7.1f %7.1f" $group [llength $distances] [lindex $distances 0] [lindex $distances end]]
}
if {!$straight} {
  lappend failures "no port runs straight onto a partition pin"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  puts "port_stubs: FAIL ([llength $failures] findings)"
  exit 1
}
puts "port_stubs: PASS ($straight ports, each within $limit um of its partition pin)"

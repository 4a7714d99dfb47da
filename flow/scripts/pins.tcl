# ============================================================================
# pins.tcl : ordered pin rows along a die edge
# ============================================================================

# Bits of one port, in index order (a scalar port is its own single bit)
proc port_bits {port} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^${port}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "port $port has no pins"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Ports interleaved bit by bit (a[0] b[0] a[1] b[1] ...), shorter ones ending early
proc interleave {args} {
  set lists [lmap port $args {port_bits $port}]
  set longest [tcl::mathfunc::max {*}[lmap bits $lists {llength $bits}]]
  set names {}
  for {set i 0} {$i < $longest} {incr i} {
    foreach bits $lists {
      if {$i < [llength $bits]} {
        lappend names [lindex $bits $i]
      }
    }
  }
  return $names
}

# Pins evenly spread from start to end (um) along an edge, on whole tracks of
# the layer. The edge is south, north (x runs) or east, west (y runs).
proc place_edge_pins {edge layer names start end} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set grid  [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0]
  if {$edge in {south north}} {
    set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0]
  }
  lassign $grid origin count step
  set pitch [expr {double($step) / $micron}]
  set offset [expr {double($origin) / $micron}]

  set count [llength $names]
  set tracks [expr {int(($end - $start) / $pitch)}]
  if {$tracks < $count} {
    error "[llength $names] pins do not fit on $layer between $start and $end um"
  }
  set spacing [expr {max(1, $tracks / $count)}]
  set first [expr {ceil(($start - $offset) / $pitch) * $pitch + $offset + ($tracks - $spacing * ($count - 1)) / 2 * $pitch}]

  set lx [expr {[$die xMin] / double($micron)}]
  set ly [expr {[$die yMin] / double($micron)}]
  set ux [expr {[$die xMax] / double($micron)}]
  set uy [expr {[$die yMax] / double($micron)}]
  set i 0
  foreach name $names {
    set along [expr {$first + $i * $spacing * $pitch}]
    switch $edge {
      south { set location [list $along $ly] }
      north { set location [list $along $uy] }
      west  { set location [list $lx $along] }
      east  { set location [list $ux $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr i
  }
}

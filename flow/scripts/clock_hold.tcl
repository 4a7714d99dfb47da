# ============================================================================
# clock_hold.tcl : hold the routed clock wiring through an ECO reroute
# ============================================================================
# The detailed router moves every wire it is given, clock trunks included, and
# marks a kept ordinary wire as broken. The clock nets are therefore taken out
# of its hands for the ECO's reroute: each clock net's wire is recorded op by
# op, replaced by the same shapes as special wiring, which the router treats
# as fixed metal of that net, and written back from the record afterwards.

# Opcodes of dbWireDecoder
namespace eval clock_hold {
  variable PATH 0 JUNCTION 1 SHORT 2 VWIRE 3 POINT 4 POINT_EXT 5 VIA 6 TECH_VIA 7
  variable RECT 8 ITERM 9 BTERM 10 RULE 11 END 12
  variable records
  variable held_shapes
  array set records {}
  array set held_shapes {}
}

# The ops of one wire as a list
proc clock_hold::record {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set ids {}
  while {1} {
    set op [$decoder next]
    if {$op != 12} {
      lappend ids [$decoder getJunctionId]
    }
    switch $op {
      0 {lappend ops [list path [$decoder getLayer] [$decoder getWireType]]}
      1 {lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType] [$decoder getLayer]]}
      2 {lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]}
      3 {lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]}
      4 {
        lappend ops [list point {*}[$decoder getPoint]]
        lassign [$decoder getPoint] last_x last_y
      }
      5 {
        lappend ops [list point_ext {*}[$decoder getPoint_ext]]
        lassign [$decoder getPoint_ext] last_x last_y
      }
      6 {lappend ops [list via [$decoder getVia]]}
      7 {lappend ops [list tech_via [$decoder getTechVia]]}
      8 {
        # The decoder gives the patch's offsets from the last point only
        # through references, so they are read from the wire's data
        set index [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
      9 {lappend ops [list iterm [$decoder getITerm]]}
      10 {lappend ops [list bterm [$decoder getBTerm]]}
      11 {lappend ops [list rule [$decoder getRule]]}
      12 {break}
      default {error "clock hold: opcode $op not handled"}
    }
  }
  return [list $ops $ids]
}

# Write recorded ops into an empty wire. A path's rule follows it as an op of
# its own, so a path is begun once its rule, if any, is known.
proc clock_hold::replay {wire ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set pending ""
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set kind [lindex $op 0]
    if {$kind in {path junction short vwire}} {
      set next [lindex $ops [expr {$i + 1}]]
      set rule {}
      if {[lindex $next 0] eq "rule"} {
        set rule [list [lindex $next 1]]
        incr i
      }
      switch $kind {
        path {$encoder newPath [lindex $op 1] [lindex $op 2] {*}$rule}
        junction {$encoder newPath [lindex $op 1] [lindex $op 2] {*}$rule}
        short {$encoder newPathShort [lindex $op 1] [lindex $op 2] [lindex $op 3] {*}$rule}
        vwire {$encoder newPathVirtualWire [lindex $op 1] [lindex $op 2] [lindex $op 3] {*}$rule}
      }
      continue
    }
    switch $kind {
      point {$encoder addPoint [lindex $op 1] [lindex $op 2]}
      point_ext {$encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]}
      via {$encoder addVia [lindex $op 1]}
      tech_via {$encoder addTechVia [lindex $op 1]}
      rect {$encoder addRect {*}[lrange $op 1 4]}
      iterm {$encoder addITerm [lindex $op 1]}
      bterm {$encoder addBTerm [lindex $op 1]}
      rule {error "clock hold: a rule without its path"}
    }
  }
  $encoder end
}

# Shapes of a wire: a segment ends at each point after a path's first, and a
# via or a patch has a shape of its own
proc clock_hold::shapes {wire} {
  lassign [record $wire] ops ids
  set result {}
  set first 1
  foreach op $ops id $ids {
    switch [lindex $op 0] {
      path - junction - short - vwire {
        set first 1
        set layer [lindex $op [dict get {path 1 junction 3 short 2 vwire 2} [lindex $op 0]]]
      }
      point - point_ext {
        lassign [lrange $op 1 2] x y
        if {$first} {
          set first 0
          continue
        }
        set shape [$wire getShape $id]
        lappend result [list rect $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      via - tech_via {
        set shape [$wire getShape $id]
        set via_top [[lindex $op 1] getTopLayer]
        set layer [expr {$layer eq $via_top ? [[lindex $op 1] getBottomLayer] : $via_top}]
        lappend result [list via [lindex $op 1] {*}[$shape getViaXY]]
      }
      rect {
        lassign [lrange $op 1 4] dx0 dy0 dx1 dy1
        lappend result [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return $result
}

# Hold the given nets: record, replace by special wiring
proc clock_hold::hold {nets} {
  variable records
  variable held_shapes
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [shapes $wire]
    set held_shapes([$net getName]) [lsort $shapes]
    set records([$net getName]) [lindex [record $wire] 0]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
  }
}

# Write the held nets back as ordinary wiring and drop their special wiring
proc clock_hold::release {} {
  variable records
  set block [ord::get_db_block]
  foreach name [array names records] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    replay $wire $records($name)
  }
  array unset records
}

# Every held net's wiring, as written back, against its shapes when it was
# held; returns the names of the nets that differ
proc clock_hold::verify {} {
  variable held_shapes
  set block [ord::get_db_block]
  set differ {}
  foreach name [lsort [array names held_shapes]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" ||
        [lsort [shapes [$net getWire]]] ne $held_shapes($name)} {
      lappend differ $name
    }
  }
  return $differ
}

# Nets of the clock network: from the clock port through buffers, inverters
# and clock gates to the registers, SRAMs and partition pins
proc clock_hold::clock_nets {} {
  set block [ord::get_db_block]
  set start [[$block findBTerm clk] getNet]
  set seen [dict create [$start getName] 1]
  set queue [list $start]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match {ICG*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $nets
}

# Write the wires of the given nets again with every path of the given wire
# type. The detailed router reads a net whose first path is FIXED as fixed
# metal and never rips it up, in any of its modes; ROUTED gives it back.
proc clock_hold::set_wire_type {nets type} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set typed {}
    foreach op [lindex [record $wire] 0] {
      switch [lindex $op 0] {
        path - junction {lset op 2 $type}
        short - vwire {lset op 3 $type}
      }
      lappend typed $op
    }
    odb::dbWire_destroy $wire
    replay [odb::dbWire_create $net] $typed
  }
}

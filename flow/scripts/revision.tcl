# ============================================================================
# revision.tcl : metal revision cells of a level
# ============================================================================

# Each level's 4-bit metal revision field comes from kit tie cells that the
# RTL instantiates (rtl/common/fes_revision.sv): for bit b, u_tie drives the
# bit and u_opposite, a tie of the other value with its output open, stands
# beside it. revision_hold runs in the power grid stage, once global_connect
# has joined the supplies, and holds the cells and the bit nets dont_touch by
# the spare ties' rule; revision_place runs after global placement and puts
# the pairs beside the level's register read logic in fixed placement. No
# later stage releases them (eco.tcl keeps them held to the final database).

# Revision cells of the block, as a dict bit -> {tie opposite}, from the
# instance names that synthesis keeps, <path>u_revision.g_bit[b].u_tie (the
# database escapes the brackets)
proc revision_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(tie|opposite)$} [$inst getName] -> bit role]} {
      dict set cells $bit $role $inst
    }
  }
  if {[dict size $cells] != 4} {
    error "revision: [dict size $cells] revision bits found in the netlist, expected 4"
  }
  dict for {bit roles} $cells {
    foreach role {tie opposite} {
      if {![dict exists $roles $role]} {
        error "revision: bit $bit has no u_$role cell"
      }
    }
    set tie [dict get $roles tie]
    if {![string match TIELO* [[$tie getMaster] getName]] ||
        ![string match TIEHI* [[[dict get $roles opposite] getMaster] getName]]} {
      error "revision: bit $bit is not a TIELO beside a TIEHI"
    }
    if {[[$tie findITerm L] getNet] eq "NULL"} {
      error "revision: bit $bit's tie [$tie getName] drives no net (a folded bit)"
    }
  }
  return $cells
}

proc revision_hold {} {
  set count 0
  dict for {bit roles} [revision_cells] {
    dict for {role inst} $roles {
      foreach pin {VDD VSS} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          error "revision: [$inst getName]/$pin is on no supply net"
        }
      }
      $inst setDoNotTouch 1
      incr count
    }
    [[[dict get $roles tie] findITerm L] getNet] setDoNotTouch 1
  }
  puts "revision: $count tie cells and 4 bit nets held dont_touch"
}

# The pairs in one row, in bit order, each tie with its opposite on its right,
# on the free span nearest the centre of the bits' loads
proc revision_place {} {
  set block  [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set cells  [revision_cells]

  # Centre of the loads: the read multiplexer
  set sx 0.0; set sy 0.0; set loads 0
  dict for {bit roles} $cells {
    foreach iterm [[[[dict get $roles tie] findITerm L] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x / $micron}]
      set sy [expr {$sy + $y / $micron}]
      incr loads
    }
  }
  if {!$loads} {
    error "revision: the bit nets have no loads"
  }
  set px [expr {$sx / $loads}]
  set py [expr {$sy / $loads}]

  set order {}
  set width 0.0
  foreach bit [lsort -integer [dict keys $cells]] {
    foreach role {tie opposite} {
      set inst [dict get $cells $bit $role]
      lappend order $inst
      set width [expr {$width + [[$inst getMaster] getWidth] / $micron}]
    }
  }

  # Fixed cells, macros and tap cells within the search window are obstacles,
  # with 0.3 um kept clear on each side
  set reach 50.0
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                            [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} ||
        [string match TAPCELL* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set bx0 [expr {[$box xMin] / $micron - 0.3}]
      set bx1 [expr {[$box xMax] / $micron + 0.3}]
      set by0 [expr {[$box yMin] / $micron}]
      set by1 [expr {[$box yMax] / $micron}]
      if {$bx1 < $px - $reach - $width || $bx0 > $px + $reach + $width ||
          $by1 < $py - $reach - 1.0 || $by0 > $py + $reach + 1.0} {
        continue
      }
      lappend obstacles [list $bx0 $by0 $bx1 $by1]
    }
  }

  # Each row within the reach: its free intervals between obstacles, and in
  # each the site-grid x whose span centre lies nearest the load centre
  set best ""
  set best_distance 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [expr {[$box xMin] / $micron}]
    set rx1 [expr {[$box xMax] / $micron}]
    set ry0 [expr {[$box yMin] / $micron}]
    set ry1 [expr {[$box yMax] / $micron}]
    set dy [expr {($ry0 + $ry1) / 2 - $py}]
    if {abs($dy) >= $best_distance || abs($dy) > $reach} {
      continue
    }
    set site [expr {[[$row getSite] getWidth] / $micron}]
    set blocked {}
    foreach obstacle $obstacles {
      lassign $obstacle bx0 by0 bx1 by1
      if {$ry0 < $by1 - 1e-6 && $ry1 > $by0 + 1e-6} {
        lappend blocked [list $bx0 $bx1]
      }
    }
    set free_x [expr {$rx0 + 2.0}]
    foreach interval [concat [lsort -real -index 0 $blocked] [list [list [expr {$rx1 - 2.0}] 1e9]]] {
      lassign $interval bx0 bx1
      set lo [expr {$rx0 + ceil(($free_x - $rx0) / $site - 1e-6) * $site}]
      set hi [expr {$rx0 + floor(($bx0 - $width - $rx0) / $site + 1e-6) * $site}]
      if {$hi >= $lo} {
        set x [expr {$rx0 + round(($px - $width / 2 - $rx0) / $site) * $site}]
        set x [expr {min(max($x, $lo), $hi)}]
        set dx [expr {$x + $width / 2 - $px}]
        set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
        if {$distance < $best_distance} {
          set best [list $x $ry0 [$row getOrient]]
          set best_distance $distance
        }
      }
      set free_x [expr {max($free_x, $bx1)}]
    }
  }
  if {$best eq ""} {
    error [format "revision: no free row span within %.0f um of the read logic at %.1f, %.1f um" $reach $px $py]
  }

  lassign $best x y orient
  foreach inst $order {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / $micron}]
  }
  puts [format "revision: 4 tie pairs fixed at %.2f, %.2f um, %.1f um from the centre of their %d loads" \
    [lindex $best 0] $y $best_distance $loads]
}

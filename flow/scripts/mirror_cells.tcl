# ============================================================================
# mirror_cells.tcl : cell mirroring for wirelength, in name order
# ============================================================================

# The rule of optimize_mirroring, which flips a cell about its vertical axis
# where the HPWL of its nets does not grow. That command takes its candidates
# from a table keyed by net address, so its result moves with the memory
# layout of the run (the build folder name is enough). Here the candidates
# are taken by falling net HPWL, then by net and pin name.
proc mirror_cells {} {
  set block [ord::get_db_block]

  # Net boxes
  # Supply nets and nets of more than 100 cell pins are left out, as in
  # optimize_mirroring.
  set order {}
  foreach net [$block getNets] {
    set name [$net getName]
    set box [$net getTermBBox]
    set hpwl($name) [expr {[$box dx] + [$box dy]}]
    set skip($name) [expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ||
                           [llength [$net getITerms]] > 100}]
    set handle($name) $net
    lappend order [list $name $hpwl($name)]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -index 0 $order]]

  # Candidates
  set candidates {}
  foreach entry $order {
    set name [lindex $entry 0]
    if {$skip($name)} {
      continue
    }
    set box [$handle($name) getTermBBox]
    set pins {}
    foreach iterm [$handle($name) getITerms] {
      lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
    }
    foreach pin [lsort -index 0 $pins] {
      set iterm [lindex $pin 1]
      set inst  [$iterm getInst]
      set inst_name [$inst getName]
      if {[info exists taken($inst_name)] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
        set taken($inst_name) 1
        lappend candidates $inst
      }
    }
  }

  # Flips
  set mirror {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set count 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && !$skip([$net getName])} {
        lappend nets [$net getName]
      }
    }
    set before 0
    foreach name $nets {
      incr before $hpwl($name)
      set saved($name) $hpwl($name)
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $mirror $orient]
    foreach name [lsort -unique $nets] {
      set box [$handle($name) getTermBBox]
      set hpwl($name) [expr {[$box dx] + [$box dy]}]
    }
    set after 0
    foreach name $nets {
      incr after $hpwl($name)
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
      foreach name $nets {
        set hpwl($name) $saved($name)
      }
    } else {
      incr count
    }
  }
  puts "mirror_cells: $count of [llength $candidates] candidates mirrored"
}

# ============================================================================
# spares.tcl : spare cell clusters for metal-only fixes
# ============================================================================

# Sourced by global_place.tcl after global placement and ahead of the scan
# chains, so that the spare registers are stitched like any other flop.
source flow/$level/clock.tcl

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $micron}]
set core_y0 [expr {[$core yMin] / $micron}]
set core_x1 [expr {[$core xMax] / $micron}]
set core_y1 [expr {[$core yMax] / $micron}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $micron}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# The plan's cell list, with a second TIELO: the 50 tied inputs of a cluster
# would put 25 loads on each of two tie cells, over the fanout limit of 24.
# Each entry: kind, cell, count, and the tie net of every input pin.
set spare_kinds {
  sdfh  SDFHx1  2 {D lo0}
  nand2 NAND2x1 3 {A hi B hi}
  nor2  NOR2x1  3 {A lo0 B lo0}
  aoi22 AOI22x1 2 {A1 hi A2 hi B1 hi B2 hi}
  oai22 OAI22x1 2 {A1 lo0 A2 lo0 B1 lo0 B2 lo0}
  ao22  AO22x1  2 {A1 lo1 A2 lo1 B1 lo1 B2 lo1}
  xor2  XOR2x1  2 {A lo1 B lo1}
  xnor2 XNOR2x1 2 {A hi B hi}
  inv   INVx2   2 {A lo0}
  buf   BUFx2   2 {A hi}
  tiehi TIEHIx1 1 {}
  tielo TIELOx1 2 {}
}
set spare_ties {hi {tiehi 0 H} lo0 {tielo 0 L} lo1 {tielo 1 L}}
set spare_rows 3

# Cells of a cluster dealt over its rows, widest first, onto the shortest row
set spare_cells {}
foreach {kind cell count pins} $spare_kinds {
  set width [expr {[[[ord::get_db] findMaster ${cell}_ASAP7_75t_R] getWidth] / $micron}]
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $kind $index $cell $width]
  }
}
set row_cells [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0.0]
foreach entry [lsort -real -decreasing -index 3 $spare_cells] {
  set shortest 0
  for {set row 1} {$row < $spare_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $entry]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $entry 3]}]
}
set cluster_width  [expr {ceil([tcl::mathfunc::max {*}$row_widths] / $site_width - 1e-6) * $site_width}]
set cluster_height [expr {$spare_rows * $row_height}]

# ----------------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------------
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {round([$box yMin] / $micron / $row_height)}]
  dict lappend row_segments $y [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}] [$row getOrient]]
}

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
    lappend obstacles [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                            [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}

# Clock lanes, as segments {x0 y0 x1 y1}: the ring round an SRAM array, or the
# top's trunk and branches along the band over the PHY row
set lanes {}
if {[info exists clock_tree_style] && $clock_tree_style eq "ring"} {
  set ax0 1e9; set ay0 1e9; set ax1 -1e9; set ay1 -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set ax0 [expr {min($ax0, [$box xMin] / $micron)}]
      set ay0 [expr {min($ay0, [$box yMin] / $micron)}]
      set ax1 [expr {max($ax1, [$box xMax] / $micron)}]
      set ay1 [expr {max($ay1, [$box yMax] / $micron)}]
    }
  }
  set xw [expr {($core_x0 + $ax0) / 2}]
  set xe [expr {($ax1 + $core_x1) / 2}]
  set ys [expr {($core_y0 + $ay0) / 2}]
  set yn [expr {($ay1 + $core_y1) / 2}]
  lappend lanes [list $xw $ys $xe $ys] [list $xw $yn $xe $yn] [list $xw $ys $xw $yn] [list $xe $ys $xe $yn]
} elseif {[llength $partitions]} {
  set box [[[$block findInst u_phy0] findITerm clk] getBBox]
  set band_y [expr {([$box yMin] + [$box yMax]) / 2 / $micron + $clock_band_offset}]
  lappend lanes [list $core_x0 $band_y $core_x1 $band_y]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - 1e-6 && $x1 > $bx0 + 1e-6 && $y0 < $by1 - 1e-6 && $y1 > $by0 + 1e-6} {
      return 1
    }
  }
  return 0
}

# A cluster's lower-left corner at (x, row index) is legal when its rows all
# hold the span, it keeps off the edges, lanes and obstacles, and clears the
# other clusters by a row and a few sites
proc spare_fits {x row} {
  global row_segments spare_rows cluster_width cluster_height row_height obstacles lanes clusters
  global core_x0 core_y0 core_x1 core_y1 spare_edge_clear spare_lane_clear
  set y [expr {$row * $row_height}]
  set x1 [expr {$x + $cluster_width}]
  set y1 [expr {$y + $cluster_height}]
  if {$x < $core_x0 + $spare_edge_clear || $x1 > $core_x1 - $spare_edge_clear ||
      $y < $core_y0 + $spare_edge_clear || $y1 > $core_y1 - $spare_edge_clear} {
    return 0
  }
  for {set r $row} {$r < $row + $spare_rows} {incr r} {
    if {![dict exists $row_segments $r]} {
      return 0
    }
    set held 0
    foreach segment [dict get $row_segments $r] {
      lassign $segment sx0 sx1
      if {$x >= $sx0 - 1e-6 && $x1 <= $sx1 + 1e-6} {
        set held 1
      }
    }
    if {!$held} {
      return 0
    }
  }
  foreach lane $lanes {
    lassign $lane lx0 ly0 lx1 ly1
    if {[spare_overlaps $x $y $x1 $y1 [list [list [expr {$lx0 - $spare_lane_clear}] [expr {$ly0 - $spare_lane_clear}] \
                                               [expr {$lx1 + $spare_lane_clear}] [expr {$ly1 + $spare_lane_clear}]]]]} {
      return 0
    }
  }
  if {[spare_overlaps $x $y $x1 $y1 $obstacles]} {
    return 0
  }
  foreach cluster $clusters {
    lassign $cluster cx cy
    if {[spare_overlaps $x $y $x1 $y1 [list [list [expr {$cx - 0.54}] [expr {$cy - $row_height}] \
                                               [expr {$cx + $cluster_width + 0.54}] [expr {$cy + $cluster_height + $row_height}]]]]} {
      return 0
    }
  }
  return 1
}

# Nearest legal site to a point, its centre within the search reach
proc spare_site {px py} {
  global site_width row_height cluster_width cluster_height spare_search
  set candidates {}
  set step [expr {4 * $site_width}]
  set half [expr {round($spare_search / $step)}]
  set base [expr {round(($px - $cluster_width / 2) / $site_width) * $site_width}]
  set row0 [expr {round(($py - $cluster_height / 2) / $row_height)}]
  set rows [expr {round($spare_search / $row_height)}]
  for {set r [expr {$row0 - $rows}]} {$r <= $row0 + $rows} {incr r} {
    set dy [expr {$r * $row_height + $cluster_height / 2 - $py}]
    for {set i -$half} {$i <= $half} {incr i} {
      set x [expr {$base + $i * $step}]
      set dx [expr {$x + $cluster_width / 2 - $px}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $r]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x r
    if {$distance > $spare_search * $spare_search} {
      break
    }
    if {[spare_fits $x $r]} {
      return [list $x [expr {$r * $row_height}] $r]
    }
  }
  return ""
}

proc spare_inside {px py boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
      return 1
    }
  }
  return 0
}

# Grid points over the core, from the level's pitch and first point; a point
# inside a keep-out or a macro, or with no row within half a pitch, gets no
# cluster
lassign $spare_pitch pitch_x pitch_y
lassign $spare_offset offset_x offset_y
set spare_search [expr {min($pitch_x, $pitch_y) / 2}]
set clusters {}
set grid_points 0
for {set py [expr {$core_y0 + $offset_y}]} {$py < $core_y1} {set py [expr {$py + $pitch_y}]} {
  for {set px [expr {$core_x0 + $offset_x}]} {$px < $core_x1} {set px [expr {$px + $pitch_x}]} {
    incr grid_points
    if {[spare_inside $px $py $obstacles]} {
      continue
    }
    set site [spare_site $px $py]
    if {$site ne ""} {
      lappend clusters $site
    }
  }
}
set grid_clusters [llength $clusters]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Row points every micron, each with its distance to the nearest cluster
# centre. The farthest point gets a cluster of its own until every point is
# within the reach, less a margin for the cells' spread inside a cluster.
set points {}
dict for {row segments} $row_segments {
  set y [expr {($row + 0.5) * $row_height}]
  foreach segment $segments {
    lassign $segment sx0 sx1
    for {set x $sx0} {$x < $sx1} {set x [expr {$x + 1.0}]} {
      lappend points $x $y
    }
    lappend points $sx1 $y
  }
}
proc spare_distances {points clusters} {
  global cluster_width cluster_height
  set distances {}
  foreach {x y} $points {
    set best 1e9
    foreach cluster $clusters {
      lassign $cluster cx cy
      set dx [expr {$x - $cx - $cluster_width / 2}]
      set dy [expr {$y - $cy - $cluster_height / 2}]
      set best [expr {min($best, sqrt($dx * $dx + $dy * $dy))}]
    }
    lappend distances $best
  }
  return $distances
}

set target [expr {$spare_reach - $spare_reach_margin}]
set distances [spare_distances $points $clusters]
set added 0
while 1 {
  set farthest 0.0
  set where 0
  set index 0
  foreach distance $distances {
    if {$distance > $farthest} {
      set farthest $distance
      set where $index
    }
    incr index
  }
  if {$farthest <= $target} {
    break
  }
  set px [lindex $points [expr {2 * $where}]]
  set py [lindex $points [expr {2 * $where + 1}]]
  set site [spare_site $px $py]
  if {$site eq "" || [incr added] > 40} {
    error [format "spares: no cluster site reaches the row point at %.1f, %.1f um (%.1f um from a cluster)" $px $py $farthest]
  }
  lappend clusters $site
  set distances [lmap distance $distances new [spare_distances $points [list $site]] {expr {min($distance, $new)}}]
}
puts [format "spares: %d clusters (%d of %d grid points, %d added for reach), farthest row point %.1f um from a cluster centre" \
  [llength $clusters] $grid_clusters $grid_points $added $farthest]

# ----------------------------------------------------------------------------
# Threshold flavour
# ----------------------------------------------------------------------------
# Each cluster takes the flavour of most logic cells placed within 10 um
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] ||
      ![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flavours [expr {int($x / $micron / 10.0)}],[expr {int($y / $micron / 10.0)}] $vt
}
proc spare_flavour {x y} {
  global flavours
  set counts [dict create R 0 L 0 SL 0]
  set gx [expr {int($x / 10.0)}]
  set gy [expr {int($y / 10.0)}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$gx + $i}],[expr {$gy + $j}]
      if {[dict exists $flavours $key]} {
        foreach vt [dict get $flavours $key] {
          dict incr counts $vt
        }
      }
    }
  }
  set best R
  foreach vt {R L SL} {
    if {[dict get $counts $vt] > [dict get $counts $best]} {
      set best $vt
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spares: the clk or scan_en port has no net"
}

# Clusters numbered from the south-west, row by row
set clusters [lsort -real -index 0 [lsort -real -index 1 $clusters]]
set clusters [lsort -command {apply {{a b} {
  set ya [lindex $a 1]; set yb [lindex $b 1]
  if {abs($ya - $yb) > 5.0} { return [expr {$ya < $yb ? -1 : 1}] }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $clusters]

set record [open $build/spares.tsv w]
puts $record "# spare cells of $level, written by flow/scripts/spares.tcl at global placement"
puts $record "# name\tmaster\tx_um\ty_um\torient\tcluster"
set logic_spares {}
set number 0
foreach cluster $clusters {
  lassign $cluster cx cy row
  set prefix [format "spare_c%02d" $number]
  set vt [spare_flavour [expr {$cx + $cluster_width / 2}] [expr {$cy + $cluster_height / 2}]]
  set insts [dict create]

  # Rows of the cluster, each in its row's orientation
  for {set r 0} {$r < $spare_rows} {incr r} {
    set orient [lindex [lindex [dict get $row_segments [expr {$row + $r}]] 0] 2]
    set x $cx
    foreach entry [lindex $row_cells $r] {
      lassign $entry kind index cell width
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
      set name ${prefix}_${kind}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $micron)}] [expr {round(($cy + $r * $row_height) * $micron)}]
      $inst setPlacementStatus FIRM
      dict set insts $kind,$index $inst
      set x [expr {$x + $width}]
      lassign [$inst getLocation] lx ly
      puts $record [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [$master getName] \
        [expr {$lx / $micron}] [expr {$ly / $micron}] $orient $prefix]
      if {$kind ne "sdfh"} {
        lappend logic_spares $inst
      }
    }
  }

  # Tie nets, then every input on its tie, outputs open
  set nets [dict create]
  dict for {tie source} $spare_ties {
    lassign $source kind index pin
    set net [odb::dbNet_create $block ${prefix}_$tie]
    [[dict get $insts $kind,$index] findITerm $pin] connect $net
    dict set nets $tie $net
  }
  foreach {kind cell count pins} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [dict get $insts $kind,$index]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      if {$kind eq "sdfh"} {
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
      }
    }
  }
  incr number
}
close $record

# Supplies first, then the logic spares and tie cells are held: global_connect
# passes over a dont_touch cell. The registers stay free for the tree builder
# and the scan stitcher, and their fixed placement holds them.
global_connect
foreach inst $logic_spares {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "spares: [$inst getName]/$pin is on no supply net"
    }
  }
  $inst setDoNotTouch 1
}
dict for {tie source} $spare_ties {
  for {set c 0} {$c < $number} {incr c} {
    [$block findNet [format "spare_c%02d_%s" $c $tie]] setDoNotTouch 1
  }
}
puts [format "spares: %d cells in %d clusters of %d, %.2f x %.2f um each, record in %s" \
  [expr {$number * [llength $spare_cells]}] $number [llength $spare_cells] $cluster_width $cluster_height $build/spares.tsv]

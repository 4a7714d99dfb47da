# ============================================================================
# pdn.tcl : fes_top power grid up to M9
# ============================================================================

source flow/scripts/libraries.tcl
read_db $build/2_floorplan.odb

# M8 and M9 have no resistance in the platform, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Metal revision cells, held from here to the final database
source flow/scripts/revision.tcl
revision_hold

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid and mesh
# ----------------------------------------------------------------------------
# pdngen's default via arrays break the spacing rules above M6, so the M6 to
# M7 and M8 to M9 connections get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
# Each partition brings its grid up to its own top layer, and the top's next
# layer up lands on those pins.
define_pdn_grid -name phy_pins -macro -cells fes_phy -voltage_domains CORE
add_pdn_connect -grid phy_pins -layers {M5 M6}

define_pdn_grid -name map_pins -macro -cells fes_map -voltage_domains CORE
add_pdn_connect -grid map_pins -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Check: every supply pin of every partition has a via of the top's grid
# ----------------------------------------------------------------------------
# The partitions cut their supply pins to the crossings with this grid
# (flow/scripts/power_pins.tcl); a pin with no via would feed nothing.
proc partition_pins_connected {} {
  set block [ord::get_db_block]
  set bucket 1000
  foreach net_name {VDD VSS} {
    # Via centres of the net, bucketed by x and y
    set vias [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend vias [expr {$cx / $bucket}],[expr {$cy / $bucket}] [list $cx $cy]
      }
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set orient [$inst getOrient]
      if {$orient ni {R0 MY}} {
        error "partition pin check: [$inst getName] is placed $orient"
      }
      set bbox [$inst getBBox]
      set bx [$bbox xMin]
      set by [$bbox yMin]
      set width [$master getWidth]
      set pins 0
      set open {}
      foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {$orient eq "R0"} {
            set x0 [expr {$bx + [$box xMin]}]
            set x1 [expr {$bx + [$box xMax]}]
          } else {
            set x0 [expr {$bx + $width - [$box xMax]}]
            set x1 [expr {$bx + $width - [$box xMin]}]
          }
          set y0 [expr {$by + [$box yMin]}]
          set y1 [expr {$by + [$box yMax]}]
          incr pins
          set found 0
          for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket && !$found} {incr i} {
            for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket && !$found} {incr j} {
              if {![dict exists $vias $i,$j]} {
                continue
              }
              foreach via [dict get $vias $i,$j] {
                lassign $via cx cy
                if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
                  set found 1
                  break
                }
              }
            }
          }
          if {!$found} {
            lappend open [format "(%.3f %.3f)" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
          }
        }
      }
      if {[llength $open]} {
        error "partition pin check: [llength $open] of $pins $net_name pins of [$inst getName] have no via of the top's grid, first at [lindex $open 0]"
      }
      puts "partition pin check: [$inst getName] $net_name $pins pins, each with a via"
    }
  }
}
partition_pins_connected

write_db $build/3_pdn.odb

# ============================================================================
# floorplan.tcl : fes_top outline, partitions, pins and taps
# ============================================================================

source flow/scripts/libraries.tcl
source flow/scripts/pins.tcl
suppress_message PPL 70

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc_func
source flow/scripts/scan_insert.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set phys {}
set map ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fes_phy { lappend phys [$inst getName] }
    fes_map { set map [$inst getName] }
  }
}
set phys [lsort -dictionary $phys]
if {[llength $phys] != 4 || $map eq ""} {
  error "expected four fes_phy and one fes_map, found [llength $phys] and [llength $map]"
}
set phy_master  [[$block findInst [lindex $phys 0]] getMaster]
set map_master  [[$block findInst $map] getMaster]
set phy_width   [expr {[$phy_master getWidth]  / double($micron)}]
set phy_height  [expr {[$phy_master getHeight] / double($micron)}]
set map_width   [expr {[$map_master getWidth]  / double($micron)}]
set map_height  [expr {[$map_master getHeight] / double($micron)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four PHY partitions and three channels across, and half that height, on
# 2.16 um steps so the partitions stay on row and track grids.
set row_width  [expr {4 * $phy_width + 3 * $channel}]
set die_width  [expr {ceil(($row_width + 2 * $core_margin) / 4.32) * 4.32}]
set die_height [expr {$die_width / 2}]
set band       [expr {$die_height - 2 * $core_margin - $phy_height - $map_height}]
puts [format "die %.3f x %.3f um, band between the partitions %.2f um" $die_width $die_height $band]
if {$band < 20.0} {
  error [format "the band between the PHY row and the mapper is %.2f um, too low for the bus stations" $band]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PHY row on the south edge of the core, centred, outer copies mirrored (MY)
# so that every own bus faces the central channel or a neighbour's feedthrough.
set row_x [expr {round(($die_width - $row_width) / 2 / 0.216) * 0.216}]
set pitch [expr {$phy_width + $channel}]
foreach name $phys orient {R0 R0 MY MY} {
  set x [expr {$row_x + [lsearch $phys $name] * $pitch}]
  place_macro -macro_name $name -location [list $x $core_margin] -orientation $orient
}

# Mapper on the north edge, centred over the central channel
set centre [expr {$row_x + 2 * $phy_width + 1.5 * $channel}]
set map_x  [expr {round(($centre - $map_width / 2) / 0.216) * 0.216}]
# One row below the core top, because place_macro moves the block up onto its
# pin tracks by a few nanometres
set map_y  [expr {floor(($die_height - $core_margin - $map_height) / 0.27) * 0.27 - 0.27}]
place_macro -macro_name $map -location [list $map_x $map_y] -orientation R0

# Keep-outs around every partition
foreach name [concat $phys [list $map]] {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($partition_halo * $micron)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# PHY and client ports stand straight below or above the partition pin that
# they connect to, so the top adds no more than its port buffer to them.
proc place_over_partition_pins {ports edge layer} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set inner ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set inner $iterm
      }
    }
    if {$inner eq ""} {
      error "port $port reaches no partition pin"
    }
    set x [expr {([[$inner getBBox] xMin] + [[$inner getBBox] xMax]) / 2 / $micron}]
    set y [expr {$edge eq "south" ? [$die yMin] / $micron : [$die yMax] / $micron}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary -placed_status
  }
}

set south_ports {}
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match phy* $name]} {
    lappend south_ports $name
  } elseif {[string match cli_* $name]} {
    lappend north_ports $name
  }
}
place_over_partition_pins $south_ports south $pin_layer_v
place_over_partition_pins $north_ports north $pin_layer_v

# APB, clocks, resets and scan on the west edge, clocks in the middle. They
# stay above u_phy0's keep-out: beside it the core is 0.65 um wide and holds no
# rows, so those ports ran up to 117 um through that strip to their buffers
# (release 1.0), and with u_phy0's own tie nets there the router left an M2
# spacing fault against the partition (run R14, apb_psel).
set west_pins {}
foreach port {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
              apb_rst_n apb_clk clk rst_n scan_en scan_in scan_out} {
  lappend west_pins {*}[port_bits $port]
}
set west_bottom [expr {[[[$block findInst [lindex $phys 0]] getBBox] yMax] / double($micron) + $partition_halo + 1.0}]
place_edge_pins west $pin_layer_h $west_pins $west_bottom [expr {$die_height - $core_margin}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Channels between the partitions hold no rows: they are narrower than a
# tapped row needs and carry only bus wires.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo \
  -row_min_width $tap_row_min

write_db $build/2_floorplan.odb

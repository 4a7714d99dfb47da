# ============================================================================
# floorplan.tcl : fes_phy outline, pins, deskew SRAMs and taps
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
# Outline
# ----------------------------------------------------------------------------
# The macros count as used area, so the starting utilization covers them too.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 deskew SRAMs, found [llength $srams]"
}

# Width on 0.432 um (site and M5 track) steps, height on 2.16 um (row and M4 track) steps
set core_area   [expr {$cell_area / $core_utilization}]
set core_width  [expr {ceil(sqrt($core_area / $core_aspect) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "cell and macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set top_of_band [expr {$die_height - $core_margin}]
set bus_bottom  [expr {$top_of_band - $bus_band}]
set middle      [expr {$die_width / 2}]

# PHY ports along the south edge
set phy_pins [concat [interleave phy_rx_data phy_tx_data] [interleave phy_rx_valid phy_tx_valid]]
place_edge_pins south $pin_layer_v $phy_pins $core_margin [expr {$die_width - $core_margin}]

# Own bus on the east edge, feedthrough in on the west edge at the same heights
place_edge_pins east $pin_layer_h [interleave bus_rx bus_tx]       $bus_bottom $top_of_band
place_edge_pins west $pin_layer_h [interleave ft_rx_in ft_tx_out]  $bus_bottom $top_of_band

# Feedthrough out towards the mapper, north edge west half
place_edge_pins north $pin_layer_v [interleave ft_rx_out ft_tx_in] $core_margin $middle

# Control, status, clock and reset, north edge east half
set control_pins {}
foreach port {clk rst_n scan_en scan_in scan_out ft_enable cfg_rounds
              dsk_arm dsk_rd dsk_locked dsk_frame dsk_writing dsk_cbit0 dsk_cbit dsk_fill
              dsk_overflow dsk_rd_mfs oh_tx_cr oh_tx_ca oh_rx_valid oh_rx_c oh_rx_cr oh_rx_ca
              reg_req reg_write reg_addr reg_wdata reg_ack reg_err reg_rdata} {
  lappend control_pins {*}[port_bits $port]
}
place_edge_pins north $pin_layer_v $control_pins $middle [expr {$die_width - $core_margin}]

# ----------------------------------------------------------------------------
# Deskew SRAMs
# ----------------------------------------------------------------------------
# Two rows of two banks. The two SRAMs of a bank face their pins (M4, left
# edge in R0) towards one shared channel, so the west one is mirrored (MY).
# The banks stand back to back, because a gap there would only add a strip of
# blocked M2 and M4 without any pins to serve.
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set pair_width  [expr {2 * $sram_width + $macro_channel}]
set array_width [expr {2 * $pair_width}]
set array_height [expr {2 * $sram_height + $macro_row_gap}]

# Rows beside the array must stay wide enough to hold taps
set side_rows [expr {($core_width - $array_width) / 2 - $macro_halo}]
if {$side_rows < $tap_row_min} {
  error [format "rows beside the SRAM array are %.2f um wide, under %.1f um" $side_rows $tap_row_min]
}

# Array centred across the core, with bus_rows of rows above it for the bus
# and feedthrough registers. Their routes run east and west to the edge pins,
# and the SRAMs block M2 and M4, so these rows carry most of the horizontal
# wiring. The overhead logic takes the rows to the south.
set array_x [expr {round(($core_margin + ($core_width - $array_width) / 2) / 0.432) * 0.432}]
set array_y [expr {floor(($top_of_band - $bus_rows - $array_height) / 2.16) * 2.16}]
if {$array_y < $core_margin + 10.0} {
  error [format "SRAM array starts at y = %.2f um, leaving too few rows for the overhead logic" $array_y]
}

set index 0
foreach row {0 1} {
  set y [expr {$array_y + $row * ($sram_height + $macro_row_gap)}]
  foreach pair {0 1} {
    set x [expr {round(($array_x + $pair * $pair_width) / 0.054) * 0.054}]
    place_macro -macro_name [lindex $srams $index] -location [list $x $y] -orientation MY
    incr index
    set x [expr {round(($x + $sram_width + $macro_channel) / 0.054) * 0.054}]
    place_macro -macro_name [lindex $srams $index] -location [list $x $y] -orientation R0
    incr index
  }
}

# One keep-out over the array and its halo. It covers the pin channels, which
# are too narrow for tapped rows and must stay free for the SRAM pin routes.
set keep_out [list \
  [expr {int(($array_x - $macro_halo) * $micron)}] \
  [expr {int(($array_y - $macro_halo) * $micron)}] \
  [expr {int(($array_x + $array_width + $macro_halo) * $micron)}] \
  [expr {int(($array_y + $array_height + $macro_halo) * $micron)}]]
odb::dbBlockage_create $block {*}$keep_out

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $tap_row_min

write_db $build/2_floorplan.odb

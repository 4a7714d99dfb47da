# ============================================================================
# liberty.tcl : ASAP7 timing views of one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Standard cells of every threshold flavour. The first file of a group is the
# platform's own release, as the flow reads it.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${check(corner)}_nldm_2*]]
    if {![llength $files]} {
      error "no $group $vt Liberty for corner $check(corner)"
    }
    read_liberty [lindex $files 0]
  }
}

# The SRAM has a typical view only, so it is read at every corner and derated
set typical_only_cells {fakeram7_256x34}
foreach cell $typical_only_cells {
  read_liberty $platform/lib/NLDM/$cell.lib
}

# ============================================================================
# libraries.tcl : ASAP7 views and parasitics for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(FES_LEVEL)
set build    $::env(FES_BUILD)

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_256x34.lef
set views [file dirname $build]/views
foreach partition $partitions {
  lappend lef_files $views/$partition.lef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# One corner (FES_CORNER, slow by default) for placement and views. Stages
# that repair hold set FES_CORNERS to the slow and fast corners together.
# The first library read sets the units (ps, fF), so the standard cells go first.
proc read_corner_libraries {corner args} {
  global platform partitions views
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$args [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  read_liberty {*}$args $platform/lib/NLDM/fakeram7_256x34.lib
  set view [dict get {SS slow FF fast TT typical} $corner]
  foreach partition $partitions {
    read_liberty {*}$args $views/${partition}_$view.lib
  }
}

suppress_message STA 1212
set corner SS
if {[info exists ::env(FES_CORNER)]} {
  set corner $::env(FES_CORNER)
}
set view [dict get {SS slow FF fast TT typical} $corner]
if {[info exists ::env(FES_CORNERS)]} {
  set corners $::env(FES_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner -corner $corner
  }
  set corner [lindex $corners 0]
} else {
  read_corner_libraries $corner
}

# ============================================================================
# flat_session.tcl : both levels linked flat for one corner
# ============================================================================

source $::env(CHECK_INPUTS)
suppress_msg 1212
source [file dirname [info script]]/liberty.tcl

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach netlist $check(netlists) {
  read_verilog $netlist
}
link_design -no_black_boxes $check(top)

set partitions {}
foreach cell [get_cells *] {
  set level [get_property $cell ref_name]
  if {$level in $check(partitions)} {
    dict lappend partitions $level [get_full_name $cell]
  }
}
foreach level $check(partitions) {
  if {![dict exists $partitions $level]} {
    error "$check(top) holds no instance of $level"
  }
  foreach instance [dict get $partitions $level] {
    puts "INSTANCE $instance $level"
  }
}
puts "CELLS [llength [get_cells -hierarchical *]]"

# ----------------------------------------------------------------------------
# Clock-path slew limits
# ----------------------------------------------------------------------------
# The SDC's -clock_path limits are recorded on their way in, because the
# session has no command that reads them back.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    lappend clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose ENA or SE is a constant 1
# (a tied feedthrough enable, or scan_en in shift), and leaves its registers
# unclocked. Such pins are cut from their nets for this analysis only, and a
# passing case analysis on each makes the timer evaluate the gate again. It is
# done before the SDC for tied enables, so that the mean register arrival of
# the port budgets counts their registers, and after it for case analysis.
set opened {}
proc open_held_gates {} {
  global opened
  set cut {}
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        disconnect_pin [get_nets -of_objects $pin] $pin
        lappend cut $pin
        # A gate held open by SE ignores ENA, so its gating check goes too
        if {$name eq "SE"} {
          set_disable_timing -from CLK -to ENA $gate
        }
      }
    }
  }
  foreach pin $cut {
    set_case_analysis 0 $pin
    unset_case_analysis $pin
  }
  lappend opened {*}$cut
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
proc read_level_parasitics {} {
  global check partitions
  read_spef $check(spef,$check(top))
  dict for {level instances} $partitions {
    foreach instance $instances {
      read_spef -path $instance $check(spef,$level)
    }
  }
}

open_held_gates
if {$check(clocks) eq "propagated"} {
  # The SDC takes the port budgets from the mean register arrival, which
  # needs the parasitics first. Its port loads are timed wrongly until the
  # parasitics are read once more, and every level is read again because a
  # net that crosses a boundary loses its inner part when only the top's file
  # is read.
  set ::clock_tree_built 1
  read_level_parasitics
  read_sdc $check(sdc)
  read_level_parasitics
  set_propagated_clock [all_clocks]
} else {
  read_sdc $check(sdc)
  read_level_parasitics
}

open_held_gates
puts "GATES_OPENED [llength $opened]"

foreach limit $clock_slew_limits {
  puts "CLOCK_SLEW_LIMIT $limit"
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Cells with a typical view only take 10% at every corner
foreach cell $typical_only_cells {
  set views [get_lib_cells */$cell]
  set_timing_derate -early 0.90 -cell_delay $views
  set_timing_derate -late  1.10 -cell_delay $views
}

# ----------------------------------------------------------------------------
# Registers without a clock
# ----------------------------------------------------------------------------
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "UNCLOCKED [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  puts "UNCLOCKED_PIN $name"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only when something loads it. Dangling
# outputs and unused ports have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections [regexp -all -inline -indices {Found \d+ [a-z ]+drivers\.} $annotation]
if {[llength $sections] != 2
    || ![regexp {^Found (\d+) unannotated} [string range $annotation {*}[lindex $sections 0]] -> unannotated]
    || ![regexp {^Found (\d+) partially} [string range $annotation {*}[lindex $sections 1]] -> partial]} {
  error "the parasitic annotation report could not be read"
}
set listed [string range $annotation [lindex $sections 0 1]+1 [lindex $sections 1 0]-1]
set missing {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend missing $name
  }
}
puts "ANNOTATION $unannotated [llength $missing] $partial"
foreach name [lrange $missing 0 9] {
  puts "UNANNOTATED $name"
}

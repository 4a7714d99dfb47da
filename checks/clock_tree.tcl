# ============================================================================
# clock_tree.tcl : clock arrivals and slews through the levels
# ============================================================================

source [file dirname [info script]]/flat_session.tcl

# Arrivals are taken as built, without the OCV derates
unset_timing_derate

set reports [file dirname $::env(CHECK_INPUTS)]
set clock [get_clocks -quiet $check(clock)]
if {![llength $clock]} {
  error "the SDC creates no clock $check(clock)"
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
set stream [open $reports/arrivals.tsv w]
puts $stream "kind\tlate_ps\tearly_ps\tpin"
set sinks 0
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  set kind flop
  if {[get_property [get_cells -of_objects $pin] ref_name] in $typical_only_cells} {
    set kind macro
  }
  puts $stream [join [list $kind [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                        [get_full_name $pin]] "\t"]
  incr sinks
}
close $stream
puts "SINKS $sinks"

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# A partition's pin has no timing node of its own, so its arrival is read at
# the first cells that its clock net reaches inside the partition.
dict for {level instances} $partitions {
  foreach instance $instances {
    set net [get_nets -quiet $instance/$check(clock_pin)]
    if {![llength $net]} {
      error "$instance has no net $check(clock_pin)"
    }
    set arrivals {}
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $arrivals]} {
      error "the clock net of $instance reaches no cell inside it"
    }
    puts "PARTITION_CLOCK $instance $level [tcl::mathfunc::min {*}$arrivals]"
  }
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock networks
# ----------------------------------------------------------------------------
set stream [open $reports/slews.tsv w]
puts $stream "kind\tslew_ps\tpin"
set measured 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin is_register_clock]} {
    set kind sink
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $stream [join [list $kind [get_property $pin slew_max] [get_full_name $pin]] "\t"]
  incr measured
}
foreach source_clock [all_clocks] {
  foreach source [get_property $source_clock sources] {
    puts $stream [join [list port [get_property $source slew_max] [get_full_name $source]] "\t"]
    incr measured
  }
}
close $stream
puts "SLEWS $measured"

puts "DONE"

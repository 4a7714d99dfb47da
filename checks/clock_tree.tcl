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
# Common trunk
# ----------------------------------------------------------------------------
# Each register clock pin is traced back, driver by driver, through each
# driving cell's one clock input to the clock's source port. The first pin's
# path is the reference; every other pin meets it at some depth, and the common
# trunk ends at the shallowest of those meeting points. A net with no driver or
# several, a cell with no clock input or several, a path that ends at another
# port and a trunk that inverts the clock stop the session.

# The one leaf driver of the net at a pin, found flat through the hierarchy
# (kept for each net, since an unbuffered clock net can reach every register)
proc trunk_driver {pin} {
  global trunk_net_driver
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[info exists trunk_net_driver($net)]} {
    return $trunk_net_driver($net)
  }
  set found {}
  set iter [$pin connected_pin_iterator]
  while {[$iter has_next]} {
    set other [$iter next]
    if {![get_property $other is_hierarchical] && [$other is_driver]} {
      lappend found $other
    }
  }
  $iter finish
  if {[llength $found] != 1} {
    error "common trunk: the net at [get_full_name $pin] has [llength $found] drivers"
  }
  set trunk_net_driver($net) [lindex $found 0]
  return [lindex $found 0]
}

# The one clock input of the cell that drives a pin, or {} at a top port
proc trunk_clock_input {driver} {
  if {[$driver is_top_level_port]} {
    return {}
  }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $driver]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    error "common trunk: [get_full_name $driver] has [llength $inputs] clock inputs"
  }
  return [lindex $inputs 0]
}

set trunk_sinks [all_registers -clock $clock -clock_pins -edge_triggered]
# Reference path, from the port down to the first register's driver
set reference {}
set pin [lindex $trunk_sinks 0]
while {1} {
  set driver [trunk_driver $pin]
  set reference [linsert $reference 0 $driver]
  set pin [trunk_clock_input $driver]
  if {$pin eq {}} {
    break
  }
}
set index 0
foreach driver $reference {
  set trunk_depth([get_full_name $driver]) $index
  incr index
}
set meet [expr {[llength $reference] - 1}]
foreach sink $trunk_sinks {
  set climbed {}
  set pin $sink
  while {1} {
    set driver [trunk_driver $pin]
    set name [get_full_name $driver]
    if {[info exists trunk_depth($name)]} {
      set depth $trunk_depth($name)
      break
    }
    lappend climbed $name
    set pin [trunk_clock_input $driver]
    if {$pin eq {}} {
      error "common trunk: [get_full_name $sink] is clocked from port $name"
    }
  }
  foreach name $climbed {
    set trunk_depth($name) $depth
  }
  if {$depth < $meet} {
    set meet $depth
  }
}
set trunk_end [lindex $reference $meet]
set inverters 0
foreach driver [lrange $reference 1 $meet] {
  if {[get_property [get_cells -of_objects $driver] is_inverter]} {
    incr inverters
  }
}
if {$inverters % 2} {
  error "common trunk: the clock is inverted at [get_full_name $trunk_end]"
}
foreach driver [lrange $reference 0 $meet] {
  set cell [expr {[$driver is_top_level_port] ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  puts "TRUNK_STEP [get_full_name $driver] $cell [get_property $driver arrival_max_rise]"
}
puts "TRUNK [get_full_name $trunk_end] [get_property $trunk_end arrival_max_rise] $meet [llength $trunk_sinks]"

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

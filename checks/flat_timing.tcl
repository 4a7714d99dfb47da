# ============================================================================
# flat_timing.tcl : setup and hold across the partition boundaries
# ============================================================================

source [file dirname [info script]]/flat_session.tcl

# Result line of one path for the runner
proc path_line {tag end} {
  global typical_only_cells
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set estimate 0
  foreach pin [list $start $finish] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $typical_only_cells} {
      set estimate 1
    }
  }
  puts [format "%s %.2f %d %s %s" $tag [get_property $end slack] $estimate \
          [get_full_name $start] [get_full_name $finish]]
}

# ----------------------------------------------------------------------------
# Worst slack over the whole design
# ----------------------------------------------------------------------------
set reports [file dirname $::env(CHECK_INPUTS)]
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no constrained $kind path"
  }
  path_line "WORST $kind" [lindex $ends 0]

  sta::redirect_string_begin
  report_tns -$delay -digits 2
  set total [sta::redirect_string_end]
  if {![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    error "the $kind TNS report could not be read"
  }
  puts "TNS $kind $tns"

  report_checks -path_delay $delay -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $reports/worst_$kind.rpt
}

# ----------------------------------------------------------------------------
# Paths between the levels
# ----------------------------------------------------------------------------
# Launch and capture points are sorted by level, so that each pair of levels
# gets its own worst path, however far the others are ahead of it.
set levels [concat top {*}[dict values $partitions]]
foreach level $levels {
  set launch($level) {}
  set capture($level) {}
}
foreach {points kind} [list [all_registers -clock_pins] launch [all_registers -data_pins] capture] {
  foreach pin $points {
    set owner top
    foreach instance [lrange $levels 1 end] {
      if {[string match $instance/* [get_full_name $pin]]} {
        set owner $instance
        break
      }
    }
    lappend ${kind}($owner) $pin
  }
}
set launch(port) [all_inputs -no_clocks]
set capture(port) [all_outputs]

set boundary_report $reports/boundary_paths.rpt
close [open $boundary_report w]
foreach from [concat port $levels] {
  foreach to [concat port $levels] {
    if {$from eq $to || ($from in {port top} && $to in {port top})} {
      continue
    }
    if {![llength $launch($from)] || ![llength $capture($to)]} {
      continue
    }
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -from $launch($from) -to $capture($to) \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        continue
      }
      path_line "CROSS $kind $from $to" [lindex $ends 0]

      set stream [open $boundary_report a]
      puts $stream "Worst $kind path from $from to $to"
      close $stream
      sta::redirect_file_append_begin $boundary_report
      sta::report_path_ends [lrange $ends 0 0]
      sta::redirect_file_end
    }
  }
}

puts "DONE"

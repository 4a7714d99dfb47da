# ============================================================================
# views.tcl : partition abstract and timing view for one corner
# ============================================================================

# The view SDC has no driving cells, because write_timing_model would fold
# the clock port's driver into every arc of the model.
set ::env(FES_SDC_VIEW) 1

source flow/scripts/libraries.tcl
source flow/scripts/checks.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $build/6_final.spef

file mkdir $views
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# The partition's mean register clock arrival from its clk pin at this corner,
# with the view SDC's input slew and no driving cell, as the top's timing
# reads the view. The top's tree brings each partition pin to the agreed
# register arrival less this figure.
set insertion_file [open $views/${level}_clock_$view.tcl w]
puts $insertion_file "# Written by views.tcl: mean register clock arrival from the clk pin, ps, final extraction"
puts $insertion_file [format "set partition_insertion(%s) %.1f" $corner [mean_clock_arrival clk $corner]]
close $insertion_file

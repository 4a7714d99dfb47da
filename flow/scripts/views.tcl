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

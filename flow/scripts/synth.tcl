# ============================================================================
# synth.tcl : ORFS synthesis with black boxes written bare
# ============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# yosys-slang gives each black box instance the local parameters of its
# module, and the OpenROAD netlist reader rejects parameters on a cell, so
# they are removed and the netlist is written again.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter (?:signed |real )?\\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

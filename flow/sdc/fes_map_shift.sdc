# ============================================================================
# fes_map_shift.sdc : client mapper partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode holds every scan multiplexer and clock gate test input on
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with FES_SDC_VIEW=1 and a plain input slew, because
# write_timing_model folds a driving cell into every arc of the model.
if {[info exists ::env(FES_SDC_VIEW)] && $::env(FES_SDC_VIEW)} {
  set_input_transition 20 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The synchronous reset and the scan enable each reach thousands of flops.
# This limit makes repair_design build them into trees by location, and the
# clock tree's leaf clusters are kept under it as well.
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# An input driven by another level's port register changes no sooner than
# that register's clock to output, about 35 ps for SDFHx1 at the fast corner.
# Its minimum delay is 25 ps, which leaves the hold buffers on such inputs
# room inside the setup budget.
set register_min 25

# Client ports, north edge
set client_inputs  [get_ports {cli_tx_data[*] cli_tx_client[*] cli_tx_valid[*]}]
set client_outputs [get_ports {cli_rx_data[*] cli_rx_client[*] cli_rx_valid[*]
                               cli_tx_ready[*] cli_tx_ready_client[*]}]
set_input_delay  {*}$outside -max 465 $client_inputs
set_input_delay  {*}$outside -min 0   $client_inputs
set_output_delay {*}$outside -max 465 $client_outputs
set_output_delay {*}$outside -min 0   $client_outputs

# Instance buses and calendar selects, south edge
set bus_inputs [get_ports {bus_rx_in[*] rx_sel_used[*] rx_sel_client[*] tx_word_valid tx_word_hole[*]
                           tx_word_mfs tx_word_cbit tx_sel_used[*] tx_sel_client[*]}]
set_input_delay  {*}$outside -max 713 $bus_inputs
set_input_delay  {*}$outside -min $register_min $bus_inputs
set_output_delay {*}$outside -max 713 [get_ports {bus_tx_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {bus_tx_out[*]}]

# Register bus, west edge
set control_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -max 713 $control_inputs
set_input_delay  {*}$outside -min $register_min $control_inputs
set_output_delay {*}$outside -max 713 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {reg_ack reg_err reg_rdata[*]}]

# Synchronous reset, from the top's last reset station beside the pin. It
# fans out to every register here, so most of the period is left inside.
set_input_delay  {*}$outside -max 200 [get_ports rst_n]
set_input_delay  {*}$outside -min $register_min [get_ports rst_n]

# Scan ports
set_input_delay  {*}$outside -max 713 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 713 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

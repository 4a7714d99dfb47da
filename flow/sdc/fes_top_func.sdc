# ============================================================================
# fes_top_func.sdc : shim top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 941   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# Functional mode holds the scan multiplexers and clock gate test inputs off
set_case_analysis 0 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The synchronous reset and the scan enable each reach thousands of flops.
# This limit makes repair_design build them into trees by location, and the
# clock tree's leaf clusters are kept under it as well.
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_clk]

# PHY ports, south edge
set phy_inputs  [get_ports {phy*_rx_data[*] phy*_rx_valid[*]}]
set phy_outputs [get_ports {phy*_tx_data[*] phy*_tx_valid[*]}]
set_input_delay  {*}$core_outside -max 330 $phy_inputs
set_input_delay  {*}$core_outside -min 0   $phy_inputs
set_output_delay {*}$core_outside -max 330 $phy_outputs
set_output_delay {*}$core_outside -min 0   $phy_outputs

# Client ports, north edge
set client_inputs  [get_ports {cli_tx_data[*] cli_tx_client[*] cli_tx_valid[*]}]
set client_outputs [get_ports {cli_rx_data[*] cli_rx_client[*] cli_rx_valid[*]
                               cli_tx_ready[*] cli_tx_ready_client[*]}]
set_input_delay  {*}$core_outside -max 425 $client_inputs
set_input_delay  {*}$core_outside -min 0   $client_inputs
set_output_delay {*}$core_outside -max 425 $client_outputs
set_output_delay {*}$core_outside -min 0   $client_outputs

# APB, west edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Resets and scan enable, west edge. The resets are bounded by the
# exceptions below instead of a budget.
set_input_delay  {*}$core_outside -max 330 [get_ports {rst_n scan_en}]
set_input_delay  {*}$core_outside -min 0   [get_ports {rst_n scan_en}]
set_input_delay  {*}$apb_outside  -max 330 [get_ports apb_rst_n]
set_input_delay  {*}$apb_outside  -min 0   [get_ports apb_rst_n]

# Core scan chains come first and the APB domain's own chain is the last (25)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 330 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 330 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$apb_outside  -max 330 [get_ports {scan_in[25]}]
set_input_delay  {*}$apb_outside  -min 0   [get_ports {scan_in[25]}]
set_output_delay {*}$apb_outside  -max 330 [get_ports {scan_out[25]}]
set_output_delay {*}$apb_outside  -min 0   [get_ports {scan_out[25]}]

# ----------------------------------------------------------------------------
# Crossings between apb_clk and clk
# ----------------------------------------------------------------------------
# APB requests reach the core through a four-phase handshake whose address and
# data stay stable while the request is high. Bound the crossing paths to one
# core period so the held bus settles before the synchronized request.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks of this crossing
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Acknowledge, read data and the core reset state return to the APB domain the
# same way, through synchronizers behind stable data.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold has no meaning between the asynchronous clocks of this crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously at their synchronizers and release through
# them. Bound the assertion path to one core period and drop its hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# Assertion is asynchronous, so the reset pins have no hold relation to a clock
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

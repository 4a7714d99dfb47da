# ============================================================================
# fes_phy_func.sdc : PHY instance partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode holds the scan multiplexers and clock gate test inputs off
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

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

# PHY ports, south edge
set phy_inputs  [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*]}]
set_input_delay  {*}$outside -max 370 $phy_inputs
set_input_delay  {*}$outside -min 0   $phy_inputs
set_output_delay {*}$outside -max 370 $phy_outputs
set_output_delay {*}$outside -min 0   $phy_outputs

# Own bus and feedthrough stations, east, west and north edges
set bus_inputs  [get_ports {bus_tx[*] ft_rx_in[*] ft_tx_in[*]}]
set bus_outputs [get_ports {bus_rx[*] ft_rx_out[*] ft_tx_out[*]}]
set_input_delay  {*}$outside -max 713 $bus_inputs
set_input_delay  {*}$outside -min $register_min $bus_inputs
set_output_delay {*}$outside -max 713 $bus_outputs
set_output_delay {*}$outside -min 0   $bus_outputs

# Register bus, deskew control, overhead bits and configuration, north edge
set control_inputs  [get_ports {ft_enable cfg_rounds[*] dsk_arm dsk_rd oh_tx_cr oh_tx_ca
                                reg_req reg_write reg_addr[*] reg_wdata[*]}]
set control_outputs [get_ports {dsk_locked dsk_frame[*] dsk_writing dsk_cbit0 dsk_cbit dsk_fill[*]
                                dsk_overflow dsk_rd_mfs oh_rx_valid oh_rx_c oh_rx_cr oh_rx_ca
                                reg_ack reg_err reg_rdata[*]}]
# The top ties ft_enable (1 in u_phy1 and u_phy2, 0 in u_phy0 and u_phy3), so
# it never changes while the clock runs. It feeds a clock gate whose own clock
# arrives well before the registers' mean, so it is bounded without clock
# latency instead of by the gate's setup check. The bound is two periods
# because the input delay still counts from the mean register arrival.
set_max_delay 1882 -ignore_clock_latency -from [get_ports ft_enable]
set_input_delay  {*}$outside -max 713 $control_inputs
set_input_delay  {*}$outside -min $register_min $control_inputs
set_output_delay {*}$outside -max 713 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs

# Synchronous reset, from the top's last reset station beside the pin. It
# fans out to every register here, so most of the period is left inside.
set_input_delay  {*}$outside -max 200 [get_ports rst_n]
set_input_delay  {*}$outside -min $register_min [get_ports rst_n]

# Scan ports
set_input_delay  {*}$outside -max 713 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 713 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

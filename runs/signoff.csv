name,figure,value
fes_map,bench_rx_blocks_per_cycle,8
fes_map,bench_tx_blocks_per_cycle,8
fes_map,cell_area_um2,6104.22
fes_map,core_area_um2,10749.5
fes_map,die_area_um2,11314.1
fes_map,excepted_endpoints,0
fes_map,exceptions,2
fes_map,hold_slack_ns,0.001437
fes_map,period_ns,0.941
fes_map,power_mw,24.4178
fes_map,setup_slack_ns,0.0089
fes_map,synth_cells,32201
fes_map,timed_endpoints,32542
fes_map,wire_length_um,321219
fes_phy,bench_rd_latency_cycles,3
fes_phy,bench_rx_latency_max_cycles,43
fes_phy,bench_rx_latency_min_cycles,39
fes_phy,bench_tx_frames,254
fes_phy,bench_tx_latency_cycles,3
fes_phy,cell_area_um2,2561.59
fes_phy,core_area_um2,10138.3
fes_phy,die_area_um2,10581.6
fes_phy,excepted_endpoints,2
fes_phy,exceptions,4
fes_phy,hold_slack_ns,0.002266
fes_phy,max_delays_ns,1.882
fes_phy,period_ns,0.941
fes_phy,power_mw,48.3416
fes_phy,setup_slack_ns,0.00762
fes_phy,synth_cells,14183
fes_phy,timed_endpoints,16156
fes_phy,wire_length_um,173224
fes_top,bench_bus_rx_cycles,3
fes_top,bench_bus_spread_cycles,0
fes_top,bench_bus_tx_cycles,3
fes_top,bench_rx_blocks_per_cycle,7.9944
fes_top,bench_tx_blocks_per_cycle,7.9938
fes_top,cell_area_um2,2919.43
fes_top,core_area_um2,79408.5
fes_top,die_area_um2,80705.5
fes_top,die_aspect,2
fes_top,excepted_endpoints,356
fes_top,exceptions,14
fes_top,hold_slack_ns,0.015474
fes_top,max_delays_ns,0.941
fes_top,period_ns,0.941
fes_top,power_mw,225.013
fes_top,setup_slack_ns,0.030436
fes_top,synth_cells,17583
fes_top,timed_endpoints,24830
fes_top,wire_length_um,247768

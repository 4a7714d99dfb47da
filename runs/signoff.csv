name,figure,value
fes_map,bench_rx_blocks_per_cycle,8
fes_map,bench_tx_blocks_per_cycle,8
fes_map,cell_area_um2,6176.13
fes_map,core_area_um2,10749.5
fes_map,die_area_um2,11314.1
fes_map,excepted_endpoints,0
fes_map,exceptions,2
fes_map,hold_slack_ns,0.001095
fes_map,period_ns,0.941
fes_map,power_mw,24.948
fes_map,setup_slack_ns,0.009974
fes_map,synth_cells,32219
fes_map,timed_endpoints,32550
fes_map,wire_length_um,336282
fes_phy,bench_rd_latency_cycles,3
fes_phy,bench_rx_latency_max_cycles,43
fes_phy,bench_rx_latency_min_cycles,39
fes_phy,bench_tx_frames,254
fes_phy,bench_tx_latency_cycles,3
fes_phy,cell_area_um2,2587.72
fes_phy,core_area_um2,10138.3
fes_phy,die_area_um2,10581.6
fes_phy,excepted_endpoints,2
fes_phy,exceptions,4
fes_phy,hold_slack_ns,0.008591
fes_phy,max_delays_ns,1.882
fes_phy,period_ns,0.941
fes_phy,power_mw,48.3969
fes_phy,setup_slack_ns,0.008393
fes_phy,synth_cells,14220
fes_phy,timed_endpoints,16248
fes_phy,wire_length_um,174186
fes_top,bench_bus_rx_cycles,3
fes_top,bench_bus_spread_cycles,0
fes_top,bench_bus_tx_cycles,3
fes_top,bench_rx_blocks_per_cycle,7.9944
fes_top,bench_tx_blocks_per_cycle,7.9938
fes_top,cell_area_um2,2936.35
fes_top,core_area_um2,79408.5
fes_top,die_area_um2,80705.5
fes_top,die_aspect,2
fes_top,excepted_endpoints,356
fes_top,exceptions,14
fes_top,hold_slack_ns,0.013403
fes_top,max_delays_ns,0.941
fes_top,period_ns,0.941
fes_top,power_mw,225.683
fes_top,setup_slack_ns,0.030285
fes_top,synth_cells,17664
fes_top,timed_endpoints,24854
fes_top,wire_length_um,247495

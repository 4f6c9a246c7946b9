name,figure,value
comal_mxu,bench_half_load_cycles,8626
comal_mxu,bench_mac_efficiency_pct,96.76
comal_mxu,bench_packing_fill_stalls,458
comal_mxu,bench_packing_latency_cycles,368
comal_mxu,bench_window_end_ns,18905.3
comal_mxu,bench_window_start_ns,94.991
comal_mxu,cell_area_um2,7509.27
comal_mxu,core_area_um2,19071.8
comal_mxu,die_area_um2,20309.8
comal_mxu,excepted_endpoints,96
comal_mxu,exceptions,7
comal_mxu,hold_slack_ns,0.008268
comal_mxu,max_delays_ns,1
comal_mxu,period_ns,1.111
comal_mxu,power_mw,73.3389
comal_mxu,setup_slack_ns,0.122209
comal_mxu,synth_cells,47763
comal_mxu,timed_endpoints,45720
comal_mxu,wire_length_um,225276
comal_mxu_1100,bench_half_load_cycles,8626
comal_mxu_1100,bench_mac_efficiency_pct,96.76
comal_mxu_1100,bench_packing_fill_stalls,458
comal_mxu_1100,bench_packing_latency_cycles,368
comal_mxu_1100,bench_window_end_ns,15483.5
comal_mxu_1100,bench_window_start_ns,93.173
comal_mxu_1100,cell_area_um2,7232.41
comal_mxu_1100,core_area_um2,15844.8
comal_mxu_1100,die_area_um2,16975.1
comal_mxu_1100,excepted_endpoints,96
comal_mxu_1100,exceptions,7
comal_mxu_1100,hold_slack_ns,0.001773
comal_mxu_1100,max_delays_ns,0.909
comal_mxu_1100,period_ns,0.909
comal_mxu_1100,power_mw,72.5686
comal_mxu_1100,setup_slack_ns,0.046307
comal_mxu_1100,std_cell_power_mw,26.5001
comal_mxu_1100,synth_cells,46867
comal_mxu_1100,timed_endpoints,45432
comal_mxu_1100,wire_length_um,224043
comal_mxu_a0,bench_half_load_cycles,8626
comal_mxu_a0,bench_mac_efficiency_pct,96.76
comal_mxu_a0,bench_packing_fill_stalls,458
comal_mxu_a0,bench_packing_latency_cycles,368
comal_mxu_a0,bench_window_end_ns,15483.5
comal_mxu_a0,bench_window_start_ns,93.173
comal_mxu_a0,cell_area_um2,7464.41
comal_mxu_a0,core_area_um2,15844.8
comal_mxu_a0,die_area_um2,16975.1
comal_mxu_a0,excepted_endpoints,96
comal_mxu_a0,exceptions,7
comal_mxu_a0,hold_slack_ns,0.008844
comal_mxu_a0,max_delays_ns,0.909
comal_mxu_a0,period_ns,0.909
comal_mxu_a0,power_mw,73.2989
comal_mxu_a0,setup_slack_ns,0.045318
comal_mxu_a0,std_cell_power_mw,27.23
comal_mxu_a0,synth_cells,46867
comal_mxu_a0,timed_endpoints,45624
comal_mxu_a0,wire_length_um,226131
comal_mxu_a1,bench_half_load_cycles,8626
comal_mxu_a1,bench_mac_efficiency_pct,96.76
comal_mxu_a1,bench_packing_fill_stalls,458
comal_mxu_a1,bench_packing_latency_cycles,368
comal_mxu_a1,bench_window_end_ns,15483.5
comal_mxu_a1,bench_window_start_ns,93.173
comal_mxu_a1,cell_area_um2,7464.41
comal_mxu_a1,core_area_um2,15844.8
comal_mxu_a1,die_area_um2,16975.1
comal_mxu_a1,excepted_endpoints,98
comal_mxu_a1,exceptions,7
comal_mxu_a1,hold_slack_ns,0.009
comal_mxu_a1,max_delays_ns,0.909
comal_mxu_a1,period_ns,0.909
comal_mxu_a1,power_mw,73.3034
comal_mxu_a1,setup_slack_ns,0.045318
comal_mxu_a1,std_cell_power_mw,27.2344
comal_mxu_a1,synth_cells,46363
comal_mxu_a1,timed_endpoints,45648
comal_mxu_a1,wire_length_um,227380
comal_mxu_b0,bench_half_load_cycles,8626
comal_mxu_b0,bench_mac_efficiency_pct,96.76
comal_mxu_b0,bench_packing_fill_stalls,458
comal_mxu_b0,bench_packing_latency_cycles,368
comal_mxu_b0,bench_window_end_ns,15483.5
comal_mxu_b0,bench_window_start_ns,93.173
comal_mxu_b0,cell_area_um2,7259.91
comal_mxu_b0,core_area_um2,14695.4
comal_mxu_b0,die_area_um2,15784.6
comal_mxu_b0,excepted_endpoints,98
comal_mxu_b0,exceptions,7
comal_mxu_b0,hold_slack_ns,0.006054
comal_mxu_b0,max_delays_ns,0.909
comal_mxu_b0,period_ns,0.909
comal_mxu_b0,power_mw,73.9002
comal_mxu_b0,setup_slack_ns,0.038823
comal_mxu_b0,std_cell_power_mw,26.6048
comal_mxu_b0,synth_cells,46681
comal_mxu_b0,timed_endpoints,45672
comal_mxu_b0,wire_length_um,211839
comal_mxu_b1,bench_half_load_cycles,8626
comal_mxu_b1,bench_mac_efficiency_pct,96.76
comal_mxu_b1,bench_packing_fill_stalls,458
comal_mxu_b1,bench_packing_latency_cycles,368
comal_mxu_b1,bench_window_end_ns,15483.5
comal_mxu_b1,bench_window_start_ns,93.173
comal_mxu_b1,cell_area_um2,7259.91
comal_mxu_b1,core_area_um2,14695.4
comal_mxu_b1,die_area_um2,15784.6
comal_mxu_b1,excepted_endpoints,100
comal_mxu_b1,exceptions,7
comal_mxu_b1,hold_slack_ns,0.006004
comal_mxu_b1,max_delays_ns,0.909
comal_mxu_b1,period_ns,0.909
comal_mxu_b1,power_mw,73.9037
comal_mxu_b1,setup_slack_ns,0.038823
comal_mxu_b1,std_cell_power_mw,26.6083
comal_mxu_b1,synth_cells,46529
comal_mxu_b1,timed_endpoints,45698
comal_mxu_b1,wire_length_um,212623
comal_mxu_dense,bench_half_load_cycles,8626
comal_mxu_dense,bench_mac_efficiency_pct,96.76
comal_mxu_dense,bench_packing_fill_stalls,458
comal_mxu_dense,bench_packing_latency_cycles,368
comal_mxu_dense,bench_window_end_ns,18905.3
comal_mxu_dense,bench_window_start_ns,94.991
comal_mxu_dense,cell_area_um2,7498.13
comal_mxu_dense,core_area_um2,15844.8
comal_mxu_dense,die_area_um2,16975.1
comal_mxu_dense,excepted_endpoints,96
comal_mxu_dense,exceptions,7
comal_mxu_dense,hold_slack_ns,0.004004
comal_mxu_dense,max_delays_ns,1
comal_mxu_dense,period_ns,1.111
comal_mxu_dense,power_mw,73.4765
comal_mxu_dense,setup_slack_ns,0.141499
comal_mxu_dense,synth_cells,47763
comal_mxu_dense,timed_endpoints,45720
comal_mxu_dense,wire_length_um,237142
comal_mxu_lp,bench_half_load_cycles,8626
comal_mxu_lp,bench_mac_efficiency_pct,96.76
comal_mxu_lp,bench_packing_fill_stalls,458
comal_mxu_lp,bench_packing_latency_cycles,368
comal_mxu_lp,bench_window_end_ns,18905.3
comal_mxu_lp,bench_window_start_ns,94.991
comal_mxu_lp,cell_area_um2,7317.72
comal_mxu_lp,core_area_um2,15844.8
comal_mxu_lp,die_area_um2,16975.1
comal_mxu_lp,excepted_endpoints,96
comal_mxu_lp,exceptions,7
comal_mxu_lp,hold_slack_ns,0.007101
comal_mxu_lp,max_delays_ns,1
comal_mxu_lp,period_ns,1.111
comal_mxu_lp,power_mw,59.849
comal_mxu_lp,setup_slack_ns,0.037002
comal_mxu_lp,std_cell_power_mw,22.0024
comal_mxu_lp,synth_cells,45442
comal_mxu_lp,timed_endpoints,45432
comal_mxu_lp,wire_length_um,232287

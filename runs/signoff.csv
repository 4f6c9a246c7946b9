name,figure,value
comal_mxu,bench_half_load_cycles,8626
comal_mxu,bench_mac_efficiency_pct,96.76
comal_mxu,bench_packing_fill_stalls,458
comal_mxu,bench_packing_latency_cycles,368
comal_mxu,bench_window_end_ns,18905.3
comal_mxu,bench_window_start_ns,94.991
comal_mxu,cell_area_um2,7540.44
comal_mxu,core_area_um2,19071.8
comal_mxu,die_area_um2,20309.8
comal_mxu,excepted_endpoints,96
comal_mxu,exceptions,7
comal_mxu,hold_slack_ns,0.008746
comal_mxu,max_delays_ns,1
comal_mxu,period_ns,1.111
comal_mxu,power_mw,73.4967
comal_mxu,setup_slack_ns,0.147702
comal_mxu,synth_cells,47984
comal_mxu,timed_endpoints,45720
comal_mxu,wire_length_um,227636
comal_mxu_1100,bench_half_load_cycles,8626
comal_mxu_1100,bench_mac_efficiency_pct,96.76
comal_mxu_1100,bench_packing_fill_stalls,458
comal_mxu_1100,bench_packing_latency_cycles,368
comal_mxu_1100,bench_window_end_ns,15483.5
comal_mxu_1100,bench_window_start_ns,93.173
comal_mxu_1100,cell_area_um2,7233.62
comal_mxu_1100,core_area_um2,15844.8
comal_mxu_1100,die_area_um2,16975.1
comal_mxu_1100,excepted_endpoints,96
comal_mxu_1100,exceptions,7
comal_mxu_1100,hold_slack_ns,0.00177
comal_mxu_1100,max_delays_ns,0.909
comal_mxu_1100,period_ns,0.909
comal_mxu_1100,power_mw,72.8528
comal_mxu_1100,setup_slack_ns,0.046715
comal_mxu_1100,std_cell_power_mw,26.788
comal_mxu_1100,synth_cells,46575
comal_mxu_1100,timed_endpoints,45432
comal_mxu_1100,wire_length_um,221477
comal_mxu_a0,bench_half_load_cycles,8626
comal_mxu_a0,bench_mac_efficiency_pct,96.76
comal_mxu_a0,bench_packing_fill_stalls,458
comal_mxu_a0,bench_packing_latency_cycles,368
comal_mxu_a0,bench_window_end_ns,15483.5
comal_mxu_a0,bench_window_start_ns,93.173
comal_mxu_a0,cell_area_um2,7408.93
comal_mxu_a0,core_area_um2,15844.8
comal_mxu_a0,die_area_um2,16975.1
comal_mxu_a0,excepted_endpoints,96
comal_mxu_a0,exceptions,7
comal_mxu_a0,hold_slack_ns,0.006515
comal_mxu_a0,max_delays_ns,0.909
comal_mxu_a0,period_ns,0.909
comal_mxu_a0,power_mw,73.6302
comal_mxu_a0,setup_slack_ns,0.045222
comal_mxu_a0,std_cell_power_mw,27.5661
comal_mxu_a0,synth_cells,46575
comal_mxu_a0,timed_endpoints,45624
comal_mxu_a0,wire_length_um,230038
comal_mxu_a1,bench_half_load_cycles,8626
comal_mxu_a1,bench_mac_efficiency_pct,96.76
comal_mxu_a1,bench_packing_fill_stalls,458
comal_mxu_a1,bench_packing_latency_cycles,368
comal_mxu_a1,bench_window_end_ns,15483.5
comal_mxu_a1,bench_window_start_ns,93.173
comal_mxu_a1,cell_area_um2,7408.93
comal_mxu_a1,core_area_um2,15844.8
comal_mxu_a1,die_area_um2,16975.1
comal_mxu_a1,excepted_endpoints,98
comal_mxu_a1,exceptions,7
comal_mxu_a1,hold_slack_ns,0.006449
comal_mxu_a1,max_delays_ns,0.909
comal_mxu_a1,period_ns,0.909
comal_mxu_a1,power_mw,73.6375
comal_mxu_a1,setup_slack_ns,0.045222
comal_mxu_a1,std_cell_power_mw,27.5733
comal_mxu_a1,synth_cells,46701
comal_mxu_a1,timed_endpoints,45648
comal_mxu_a1,wire_length_um,231006
comal_mxu_b0,bench_half_load_cycles,8626
comal_mxu_b0,bench_mac_efficiency_pct,96.76
comal_mxu_b0,bench_packing_fill_stalls,458
comal_mxu_b0,bench_packing_latency_cycles,368
comal_mxu_b0,bench_window_end_ns,15483.5
comal_mxu_b0,bench_window_start_ns,93.173
comal_mxu_b0,cell_area_um2,7296.88
comal_mxu_b0,core_area_um2,14695.4
comal_mxu_b0,die_area_um2,15784.6
comal_mxu_b0,excepted_endpoints,98
comal_mxu_b0,exceptions,7
comal_mxu_b0,hold_slack_ns,0.006359
comal_mxu_b0,max_delays_ns,0.909
comal_mxu_b0,period_ns,0.909
comal_mxu_b0,power_mw,74.7894
comal_mxu_b0,setup_slack_ns,0.028856
comal_mxu_b0,std_cell_power_mw,27.4939
comal_mxu_b0,synth_cells,46486
comal_mxu_b0,timed_endpoints,45672
comal_mxu_b0,wire_length_um,215721
comal_mxu_b1,bench_half_load_cycles,8626
comal_mxu_b1,bench_mac_efficiency_pct,96.76
comal_mxu_b1,bench_packing_fill_stalls,458
comal_mxu_b1,bench_packing_latency_cycles,368
comal_mxu_b1,bench_window_end_ns,15483.5
comal_mxu_b1,bench_window_start_ns,93.173
comal_mxu_b1,cell_area_um2,7296.88
comal_mxu_b1,core_area_um2,14695.4
comal_mxu_b1,die_area_um2,15784.6
comal_mxu_b1,excepted_endpoints,100
comal_mxu_b1,exceptions,7
comal_mxu_b1,hold_slack_ns,0.006158
comal_mxu_b1,max_delays_ns,0.909
comal_mxu_b1,period_ns,0.909
comal_mxu_b1,power_mw,74.7935
comal_mxu_b1,setup_slack_ns,0.028856
comal_mxu_b1,std_cell_power_mw,27.498
comal_mxu_b1,synth_cells,46952
comal_mxu_b1,timed_endpoints,45698
comal_mxu_b1,wire_length_um,216524
comal_mxu_dense,bench_half_load_cycles,8626
comal_mxu_dense,bench_mac_efficiency_pct,96.76
comal_mxu_dense,bench_packing_fill_stalls,458
comal_mxu_dense,bench_packing_latency_cycles,368
comal_mxu_dense,bench_window_end_ns,18905.3
comal_mxu_dense,bench_window_start_ns,94.991
comal_mxu_dense,cell_area_um2,7521.17
comal_mxu_dense,core_area_um2,15844.8
comal_mxu_dense,die_area_um2,16975.1
comal_mxu_dense,excepted_endpoints,96
comal_mxu_dense,exceptions,7
comal_mxu_dense,hold_slack_ns,0.00697
comal_mxu_dense,max_delays_ns,1
comal_mxu_dense,period_ns,1.111
comal_mxu_dense,power_mw,73.4675
comal_mxu_dense,setup_slack_ns,0.144874
comal_mxu_dense,synth_cells,47984
comal_mxu_dense,timed_endpoints,45720
comal_mxu_dense,wire_length_um,238097
comal_mxu_lp,bench_half_load_cycles,8626
comal_mxu_lp,bench_mac_efficiency_pct,96.76
comal_mxu_lp,bench_packing_fill_stalls,458
comal_mxu_lp,bench_packing_latency_cycles,368
comal_mxu_lp,bench_window_end_ns,18905.3
comal_mxu_lp,bench_window_start_ns,94.991
comal_mxu_lp,cell_area_um2,7359.59
comal_mxu_lp,core_area_um2,15844.8
comal_mxu_lp,die_area_um2,16975.1
comal_mxu_lp,excepted_endpoints,96
comal_mxu_lp,exceptions,7
comal_mxu_lp,hold_slack_ns,0.00658
comal_mxu_lp,max_delays_ns,1
comal_mxu_lp,period_ns,1.111
comal_mxu_lp,power_mw,60.0967
comal_mxu_lp,setup_slack_ns,0.031294
comal_mxu_lp,std_cell_power_mw,22.2504
comal_mxu_lp,synth_cells,45120
comal_mxu_lp,timed_endpoints,45432
comal_mxu_lp,wire_length_um,229927

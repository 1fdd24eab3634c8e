name,figure,value
lbm_engine,bench_between_step_cycles,84
lbm_engine,bench_node_interval,4.15
lbm_engine,bench_start_to_start_interval,4.79
lbm_engine,cell_area_um2,9557.7
lbm_engine,core_area_um2,33384.2
lbm_engine,die_area_um2,35027.5
lbm_engine,excepted_endpoints,488
lbm_engine,exceptions,18
lbm_engine,hold_slack_ns,0.001304
lbm_engine,max_delays_ns,0.8333
lbm_engine,period_ns,0.8333
lbm_engine,power_mw,72.355
lbm_engine,setup_slack_ns,0.03215
lbm_engine,synth_cells,53078
lbm_engine,timed_endpoints,50582
lbm_engine,wire_length_um,532446
lbm_engine_compact,bench_between_step_cycles,84
lbm_engine_compact,bench_node_interval,4.15
lbm_engine_compact,bench_start_to_start_interval,4.79
lbm_engine_compact,cell_area_um2,9567.35
lbm_engine_compact,core_area_um2,28463.3
lbm_engine_compact,die_area_um2,29982.2
lbm_engine_compact,excepted_endpoints,488
lbm_engine_compact,exceptions,18
lbm_engine_compact,hold_slack_ns,0.001916
lbm_engine_compact,max_delays_ns,0.8333
lbm_engine_compact,period_ns,0.8333
lbm_engine_compact,power_mw,72.8775
lbm_engine_compact,setup_slack_ns,0.040116
lbm_engine_compact,synth_cells,52819
lbm_engine_compact,timed_endpoints,50582
lbm_engine_compact,wire_length_um,575788
lbm_engine_compact_vt,bench_between_step_cycles,84
lbm_engine_compact_vt,bench_node_interval,4.15
lbm_engine_compact_vt,bench_start_to_start_interval,4.79
lbm_engine_compact_vt,cell_area_um2,9567.35
lbm_engine_compact_vt,core_area_um2,28463.3
lbm_engine_compact_vt,die_area_um2,29982.2
lbm_engine_compact_vt,excepted_endpoints,488
lbm_engine_compact_vt,exceptions,18
lbm_engine_compact_vt,hold_slack_ns,0.002336
lbm_engine_compact_vt,max_delays_ns,0.8333
lbm_engine_compact_vt,period_ns,0.8333
lbm_engine_compact_vt,power_mw,72.4964
lbm_engine_compact_vt,setup_slack_ns,0.026706
lbm_engine_compact_vt,synth_cells,52819
lbm_engine_compact_vt,timed_endpoints,50582
lbm_engine_compact_vt,wire_length_um,575788
lbm_engine_metal,bench_between_step_cycles,84
lbm_engine_metal,bench_node_interval,4.15
lbm_engine_metal,bench_start_to_start_interval,4.79
lbm_engine_metal,cell_area_um2,9884.19
lbm_engine_metal,core_area_um2,33384.2
lbm_engine_metal,die_area_um2,35027.5
lbm_engine_metal,excepted_endpoints,488
lbm_engine_metal,exceptions,18
lbm_engine_metal,hold_slack_ns,0.007828
lbm_engine_metal,max_delays_ns,0.8333
lbm_engine_metal,period_ns,0.8333
lbm_engine_metal,power_mw,90.4426
lbm_engine_metal,setup_slack_ns,0.034932
lbm_engine_metal,synth_cells,55764
lbm_engine_metal,timed_endpoints,50562
lbm_engine_metal,wire_length_um,558496
lbm_engine_vt,bench_between_step_cycles,84
lbm_engine_vt,bench_node_interval,4.15
lbm_engine_vt,bench_start_to_start_interval,4.79
lbm_engine_vt,cell_area_um2,9557.7
lbm_engine_vt,core_area_um2,33384.2
lbm_engine_vt,die_area_um2,35027.5
lbm_engine_vt,excepted_endpoints,488
lbm_engine_vt,exceptions,18
lbm_engine_vt,hold_slack_ns,0.00066
lbm_engine_vt,max_delays_ns,0.8333
lbm_engine_vt,period_ns,0.8333
lbm_engine_vt,power_mw,72.0476
lbm_engine_vt,setup_slack_ns,0.028927
lbm_engine_vt,synth_cells,53078
lbm_engine_vt,timed_endpoints,50582
lbm_engine_vt,wire_length_um,532446

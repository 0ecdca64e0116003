name,figure,value
svr_bin_engine,bench_block_cycles,96
svr_bin_engine,bench_multipliers,2
svr_bin_engine,cell_area_um2,8510.08
svr_bin_engine,core_area_um2,17559
svr_bin_engine,die_area_um2,18151.3
svr_bin_engine,excepted_endpoints,4
svr_bin_engine,exceptions,2
svr_bin_engine,hold_slack_ns,0.006108
svr_bin_engine,period_ns,0.941
svr_bin_engine,power_mw,54.3023
svr_bin_engine,setup_slack_ns,0.007887
svr_bin_engine,synth_cells,63260
svr_bin_engine,timed_endpoints,29919
svr_bin_engine,wire_length_um,229957
svr_bin_engine_b,bench_block_cycles,96
svr_bin_engine_b,bench_multipliers,2
svr_bin_engine_b,cell_area_um2,8553.77
svr_bin_engine_b,core_area_um2,17559
svr_bin_engine_b,die_area_um2,18151.3
svr_bin_engine_b,excepted_endpoints,4
svr_bin_engine_b,exceptions,2
svr_bin_engine_b,hold_slack_ns,0.002129
svr_bin_engine_b,period_ns,0.941
svr_bin_engine_b,power_mw,54.3199
svr_bin_engine_b,setup_slack_ns,0.007232
svr_bin_engine_b,synth_cells,63260
svr_bin_engine_b,timed_endpoints,29919
svr_bin_engine_b,wire_length_um,230277
svr_bin_engine_m3,bench_block_cycles,64
svr_bin_engine_m3,bench_multipliers,3
svr_bin_engine_m3,cell_area_um2,9077.86
svr_bin_engine_m3,core_area_um2,18325.7
svr_bin_engine_m3,die_area_um2,18931.5
svr_bin_engine_m3,excepted_endpoints,4
svr_bin_engine_m3,exceptions,2
svr_bin_engine_m3,hold_slack_ns,0.002602
svr_bin_engine_m3,period_ns,0.941
svr_bin_engine_m3,power_mw,55.1723
svr_bin_engine_m3,setup_slack_ns,0.008269
svr_bin_engine_m3,synth_cells,66277
svr_bin_engine_m3,timed_endpoints,30609
svr_bin_engine_m3,wire_length_um,242163
svr_slice,bench_block_cycles,96
svr_slice,bench_multipliers,2
svr_slice,cell_area_um2,1402.44
svr_slice,core_area_um2,103366
svr_slice,die_area_um2,104845
svr_slice,excepted_endpoints,552
svr_slice,exceptions,12
svr_slice,hold_slack_ns,0.008761
svr_slice,max_delays_ns,0.941
svr_slice,multiplier_cycles_per_block,192
svr_slice,period_ns,0.941
svr_slice,power_mw,291.406
svr_slice,setup_slack_ns,0.011355
svr_slice,synth_cells,7735
svr_slice,timed_endpoints,5684
svr_slice,wire_length_um,109385
svr_slice_b,bench_block_cycles,96
svr_slice_b,bench_multipliers,2
svr_slice_b,cell_area_um2,1413.15
svr_slice_b,core_area_um2,103366
svr_slice_b,die_area_um2,104845
svr_slice_b,excepted_endpoints,552
svr_slice_b,exceptions,12
svr_slice_b,hold_slack_ns,0.008363
svr_slice_b,max_delays_ns,0.941
svr_slice_b,multiplier_cycles_per_block,192
svr_slice_b,period_ns,0.941
svr_slice_b,power_mw,291.504
svr_slice_b,setup_slack_ns,0.006829
svr_slice_b,synth_cells,7735
svr_slice_b,timed_endpoints,5684
svr_slice_b,wire_length_um,109455
svr_slice_m3,bench_block_cycles,64
svr_slice_m3,bench_multipliers,3
svr_slice_m3,cell_area_um2,1577.94
svr_slice_m3,core_area_um2,106334
svr_slice_m3,die_area_um2,107834
svr_slice_m3,excepted_endpoints,552
svr_slice_m3,exceptions,12
svr_slice_m3,hold_slack_ns,0.011499
svr_slice_m3,max_delays_ns,0.941
svr_slice_m3,multiplier_cycles_per_block,192
svr_slice_m3,period_ns,0.941
svr_slice_m3,power_mw,298.167
svr_slice_m3,setup_slack_ns,0.001632
svr_slice_m3,synth_cells,7630
svr_slice_m3,timed_endpoints,5684
svr_slice_m3,wire_length_um,109623
svr_transform,bench_block_cycles,96
svr_transform,bench_multipliers,2
svr_transform,cell_area_um2,9119.53
svr_transform,core_area_um2,19918.9
svr_transform,die_area_um2,20599.6
svr_transform,excepted_endpoints,4
svr_transform,exceptions,2
svr_transform,hold_slack_ns,0.005633
svr_transform,period_ns,0.941
svr_transform,power_mw,70.9447
svr_transform,setup_slack_ns,0.001922
svr_transform,synth_cells,67406
svr_transform,timed_endpoints,33630
svr_transform,wire_length_um,225152
svr_transform_b,bench_block_cycles,96
svr_transform_b,bench_multipliers,2
svr_transform_b,cell_area_um2,9171.37
svr_transform_b,core_area_um2,19918.9
svr_transform_b,die_area_um2,20599.6
svr_transform_b,excepted_endpoints,4
svr_transform_b,exceptions,2
svr_transform_b,hold_slack_ns,0.001369
svr_transform_b,period_ns,0.941
svr_transform_b,power_mw,70.9687
svr_transform_b,setup_slack_ns,0.002045
svr_transform_b,synth_cells,67406
svr_transform_b,timed_endpoints,33630
svr_transform_b,wire_length_um,225590
svr_transform_m3,bench_block_cycles,64
svr_transform_m3,bench_multipliers,3
svr_transform_m3,cell_area_um2,9447.46
svr_transform_m3,core_area_um2,19593.1
svr_transform_m3,die_area_um2,20274.9
svr_transform_m3,excepted_endpoints,4
svr_transform_m3,exceptions,2
svr_transform_m3,hold_slack_ns,0.00401
svr_transform_m3,period_ns,0.941
svr_transform_m3,power_mw,73.5195
svr_transform_m3,setup_slack_ns,0.008859
svr_transform_m3,synth_cells,67138
svr_transform_m3,timed_endpoints,33615
svr_transform_m3,wire_length_um,228936

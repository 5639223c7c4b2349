name,figure,value
hhd_rollup,bench_cycles,132678
hhd_rollup,cell_area_um2,4493.86
hhd_rollup,core_area_um2,13364.1
hhd_rollup,die_area_um2,14448.4
hhd_rollup,excepted_endpoints,0
hhd_rollup,exceptions,4
hhd_rollup,hold_slack_ns,0.001728
hhd_rollup,period_ns,0.84
hhd_rollup,power_mw,19.6171
hhd_rollup,setup_slack_ns,0.006755
hhd_rollup,synth_cells,22159
hhd_rollup,timed_endpoints,29216
hhd_rollup,wire_length_um,140914
hhd_slice,bench_candidates,82
hhd_slice,bench_cycles,138532
hhd_slice,bench_keys,49152
hhd_slice,bench_marker_cycles,772
hhd_slice,cell_area_um2,2841.86
hhd_slice,core_area_um2,5283.79
hhd_slice,die_area_um2,10702.9
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,4
hhd_slice,hold_slack_ns,0.009206
hhd_slice,period_ns,0.84
hhd_slice,power_mw,50.1645
hhd_slice,setup_slack_ns,0.005147
hhd_slice,synth_cells,15297
hhd_slice,timed_endpoints,13034
hhd_slice,wire_length_um,173869
hhd_slice-eco,bench_candidates,82
hhd_slice-eco,bench_cycles,138532
hhd_slice-eco,bench_keys,49152
hhd_slice-eco,bench_marker_cycles,772
hhd_slice-eco,cell_area_um2,2851.6
hhd_slice-eco,core_area_um2,5283.79
hhd_slice-eco,die_area_um2,10702.9
hhd_slice-eco,eco_cells_added,193
hhd_slice-eco,eco_cells_removed,124
hhd_slice-eco,eco_cells_resized,96
hhd_slice-eco,excepted_endpoints,0
hhd_slice-eco,exceptions,4
hhd_slice-eco,hold_slack_ns,0.004235
hhd_slice-eco,moved_pct,0.292683
hhd_slice-eco,period_ns,0.84
hhd_slice-eco,power_mw,50.1927
hhd_slice-eco,setup_slack_ns,0.005271
hhd_slice-eco,synth_cells,15398
hhd_slice-eco,timed_endpoints,13062
hhd_slice-eco,wire_length_um,175356
hhd_top,bench_cycles_per_key,2
hhd_top,bench_report_cycles,1563
hhd_top,cell_area_um2,2010.49
hhd_top,core_area_um2,75372.8
hhd_top,die_area_um2,75582.7
hhd_top,excepted_endpoints,6184
hhd_top,exceptions,18
hhd_top,hold_slack_ns,0.0065
hhd_top,max_delays_ns,0.84
hhd_top,period_ns,0.84
hhd_top,power_mw,232.667
hhd_top,setup_slack_ns,0.006331
hhd_top,synth_cells,6783
hhd_top,timed_endpoints,11590
hhd_top,wire_length_um,424364
hhd_top-eco,bench_cycles_per_key,2
hhd_top-eco,bench_report_cycles,1563
hhd_top-eco,cell_area_um2,2010.49
hhd_top-eco,core_area_um2,75372.8
hhd_top-eco,die_area_um2,75582.7
hhd_top-eco,excepted_endpoints,6184
hhd_top-eco,exceptions,18
hhd_top-eco,hold_slack_ns,0.0065
hhd_top-eco,max_delays_ns,0.84
hhd_top-eco,period_ns,0.84
hhd_top-eco,power_mw,232.78
hhd_top-eco,setup_slack_ns,0.006331
hhd_top-eco,synth_cells,6783
hhd_top-eco,timed_endpoints,11590
hhd_top-eco,top_cells_added,0
hhd_top-eco,top_cells_moved,0
hhd_top-eco,top_cells_removed,0
hhd_top-eco,top_cells_resized,0
hhd_top-eco,wire_length_um,424364

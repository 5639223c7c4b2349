name,figure,value
hhd_rollup,bench_cycles,132678
hhd_rollup,cell_area_um2,4491.44
hhd_rollup,core_area_um2,13364.1
hhd_rollup,die_area_um2,14448.4
hhd_rollup,excepted_endpoints,0
hhd_rollup,exceptions,4
hhd_rollup,hold_slack_ns,0.004929
hhd_rollup,period_ns,0.84
hhd_rollup,power_mw,32.3877
hhd_rollup,setup_slack_ns,0.01171
hhd_rollup,synth_cells,22018
hhd_rollup,timed_endpoints,29490
hhd_rollup,wire_length_um,139287
hhd_slice,bench_candidates,82
hhd_slice,bench_cycles,138532
hhd_slice,bench_keys,49152
hhd_slice,bench_marker_cycles,772
hhd_slice,cell_area_um2,2851.12
hhd_slice,core_area_um2,5283.79
hhd_slice,die_area_um2,10702.9
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,4
hhd_slice,hold_slack_ns,0.006485
hhd_slice,period_ns,0.84
hhd_slice,power_mw,91.161
hhd_slice,setup_slack_ns,0.012684
hhd_slice,synth_cells,15275
hhd_slice,timed_endpoints,14146
hhd_slice,wire_length_um,171668
hhd_slice-eco,bench_candidates,82
hhd_slice-eco,bench_cycles,138532
hhd_slice-eco,bench_keys,49152
hhd_slice-eco,bench_marker_cycles,772
hhd_slice-eco,cell_area_um2,2859.94
hhd_slice-eco,core_area_um2,5283.79
hhd_slice-eco,die_area_um2,10702.9
hhd_slice-eco,eco_cells_added,172
hhd_slice-eco,eco_cells_removed,121
hhd_slice-eco,eco_cells_resized,89
hhd_slice-eco,excepted_endpoints,0
hhd_slice-eco,exceptions,4
hhd_slice-eco,hold_slack_ns,0.006455
hhd_slice-eco,moved_pct,0.203546
hhd_slice-eco,period_ns,0.84
hhd_slice-eco,power_mw,91.1954
hhd_slice-eco,setup_slack_ns,0.012277
hhd_slice-eco,synth_cells,15331
hhd_slice-eco,timed_endpoints,14174
hhd_slice-eco,wire_length_um,173276
hhd_top,bench_cycles_per_key,2
hhd_top,bench_report_cycles,1563
hhd_top,cell_area_um2,2046.03
hhd_top,core_area_um2,75372.8
hhd_top,die_area_um2,75582.7
hhd_top,excepted_endpoints,6184
hhd_top,exceptions,18
hhd_top,hold_slack_ns,0.008044
hhd_top,max_delays_ns,0.84
hhd_top,period_ns,0.84
hhd_top,power_mw,409.673
hhd_top,setup_slack_ns,0.004245
hhd_top,synth_cells,6793
hhd_top,timed_endpoints,11590
hhd_top,wire_length_um,430153
hhd_top-eco,bench_cycles_per_key,2
hhd_top-eco,bench_report_cycles,1563
hhd_top-eco,cell_area_um2,2046.03
hhd_top-eco,core_area_um2,75372.8
hhd_top-eco,die_area_um2,75582.7
hhd_top-eco,excepted_endpoints,6184
hhd_top-eco,exceptions,18
hhd_top-eco,hold_slack_ns,0.008044
hhd_top-eco,max_delays_ns,0.84
hhd_top-eco,period_ns,0.84
hhd_top-eco,power_mw,409.81
hhd_top-eco,setup_slack_ns,0.004295
hhd_top-eco,synth_cells,6793
hhd_top-eco,timed_endpoints,11590
hhd_top-eco,top_cells_added,0
hhd_top-eco,top_cells_moved,0
hhd_top-eco,top_cells_removed,0
hhd_top-eco,top_cells_resized,0
hhd_top-eco,wire_length_um,430153

name,figure,value
hhd_rollup,bench_cycles,132678
hhd_rollup,cell_area_um2,4567
hhd_rollup,core_area_um2,13364.1
hhd_rollup,die_area_um2,14448.4
hhd_rollup,excepted_endpoints,0
hhd_rollup,exceptions,4
hhd_rollup,hold_slack_ns,0.007822
hhd_rollup,period_ns,0.84
hhd_rollup,power_mw,19.6392
hhd_rollup,setup_slack_ns,0.027627
hhd_rollup,synth_cells,22159
hhd_rollup,timed_endpoints,29248
hhd_rollup,wire_length_um,140109
hhd_rollup_1250,bench_cycles,132678
hhd_rollup_1250,cell_area_um2,4567
hhd_rollup_1250,core_area_um2,13364.1
hhd_rollup_1250,die_area_um2,14448.4
hhd_rollup_1250,excepted_endpoints,0
hhd_rollup_1250,exceptions,4
hhd_rollup_1250,hold_slack_ns,0.007822
hhd_rollup_1250,period_ns,0.8
hhd_rollup_1250,power_mw,19.9936
hhd_rollup_1250,setup_slack_ns,0.011627
hhd_rollup_1250,synth_cells,22159
hhd_rollup_1250,timed_endpoints,29248
hhd_rollup_1250,wire_length_um,140109
hhd_slice,bench_candidates,82
hhd_slice,bench_cycles,138532
hhd_slice,bench_keys,49152
hhd_slice,bench_marker_cycles,772
hhd_slice,cell_area_um2,3000.48
hhd_slice,core_area_um2,5283.79
hhd_slice,die_area_um2,10702.9
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,4
hhd_slice,hold_slack_ns,0.007119
hhd_slice,period_ns,0.84
hhd_slice,power_mw,50.4602
hhd_slice,setup_slack_ns,0.034246
hhd_slice,synth_cells,15297
hhd_slice,timed_endpoints,13080
hhd_slice,wire_length_um,171944
hhd_slice-eco,bench_candidates,82
hhd_slice-eco,bench_cycles,138532
hhd_slice-eco,bench_keys,49152
hhd_slice-eco,bench_marker_cycles,772
hhd_slice-eco,cell_area_um2,3008.82
hhd_slice-eco,core_area_um2,5283.79
hhd_slice-eco,die_area_um2,10702.9
hhd_slice-eco,eco_cells_added,186
hhd_slice-eco,eco_cells_removed,122
hhd_slice-eco,eco_cells_resized,89
hhd_slice-eco,excepted_endpoints,0
hhd_slice-eco,exceptions,4
hhd_slice-eco,hold_slack_ns,0.002869
hhd_slice-eco,moved_pct,0.12744
hhd_slice-eco,period_ns,0.84
hhd_slice-eco,power_mw,50.4856
hhd_slice-eco,setup_slack_ns,0.035453
hhd_slice-eco,synth_cells,15398
hhd_slice-eco,timed_endpoints,13108
hhd_slice-eco,wire_length_um,173499
hhd_slice-metal,bench_candidates,82
hhd_slice-metal,bench_cycles,138532
hhd_slice-metal,bench_keys,49152
hhd_slice-metal,bench_marker_cycles,772
hhd_slice-metal,cell_area_um2,3000.48
hhd_slice-metal,core_area_um2,5283.79
hhd_slice-metal,die_area_um2,10702.9
hhd_slice-metal,excepted_endpoints,0
hhd_slice-metal,exceptions,4
hhd_slice-metal,hold_slack_ns,0.007227
hhd_slice-metal,metal_cells_added,0
hhd_slice-metal,metal_cells_moved,0
hhd_slice-metal,metal_cells_removed,0
hhd_slice-metal,metal_cells_resized,0
hhd_slice-metal,period_ns,0.84
hhd_slice-metal,power_mw,50.5106
hhd_slice-metal,setup_slack_ns,0.035569
hhd_slice-metal,synth_cells,21528
hhd_slice-metal,timed_endpoints,13094
hhd_slice-metal,wire_length_um,177526
hhd_slice_1250,bench_candidates,82
hhd_slice_1250,bench_cycles,138532
hhd_slice_1250,bench_keys,49152
hhd_slice_1250,bench_marker_cycles,772
hhd_slice_1250,cell_area_um2,3000.48
hhd_slice_1250,core_area_um2,5283.79
hhd_slice_1250,die_area_um2,10702.9
hhd_slice_1250,excepted_endpoints,0
hhd_slice_1250,exceptions,4
hhd_slice_1250,hold_slack_ns,0.007119
hhd_slice_1250,period_ns,0.8
hhd_slice_1250,power_mw,51.3295
hhd_slice_1250,setup_slack_ns,0.018246
hhd_slice_1250,synth_cells,15297
hhd_slice_1250,timed_endpoints,13080
hhd_slice_1250,wire_length_um,171944
hhd_slice_1250-eco,bench_candidates,82
hhd_slice_1250-eco,bench_cycles,138532
hhd_slice_1250-eco,bench_keys,49152
hhd_slice_1250-eco,bench_marker_cycles,772
hhd_slice_1250-eco,cell_area_um2,3008.82
hhd_slice_1250-eco,core_area_um2,5283.79
hhd_slice_1250-eco,die_area_um2,10702.9
hhd_slice_1250-eco,eco_cells_added,186
hhd_slice_1250-eco,eco_cells_removed,122
hhd_slice_1250-eco,eco_cells_resized,89
hhd_slice_1250-eco,excepted_endpoints,0
hhd_slice_1250-eco,exceptions,4
hhd_slice_1250-eco,hold_slack_ns,0.002869
hhd_slice_1250-eco,moved_pct,0.12744
hhd_slice_1250-eco,period_ns,0.8
hhd_slice_1250-eco,power_mw,51.3561
hhd_slice_1250-eco,setup_slack_ns,0.019453
hhd_slice_1250-eco,synth_cells,15398
hhd_slice_1250-eco,timed_endpoints,13108
hhd_slice_1250-eco,wire_length_um,173499
hhd_slice_1250-metal,bench_candidates,82
hhd_slice_1250-metal,bench_cycles,138532
hhd_slice_1250-metal,bench_keys,49152
hhd_slice_1250-metal,bench_marker_cycles,772
hhd_slice_1250-metal,cell_area_um2,3000.48
hhd_slice_1250-metal,core_area_um2,5283.79
hhd_slice_1250-metal,die_area_um2,10702.9
hhd_slice_1250-metal,excepted_endpoints,0
hhd_slice_1250-metal,exceptions,4
hhd_slice_1250-metal,hold_slack_ns,0.007227
hhd_slice_1250-metal,metal_cells_added,0
hhd_slice_1250-metal,metal_cells_moved,0
hhd_slice_1250-metal,metal_cells_removed,0
hhd_slice_1250-metal,metal_cells_resized,0
hhd_slice_1250-metal,period_ns,0.8
hhd_slice_1250-metal,power_mw,51.3824
hhd_slice_1250-metal,setup_slack_ns,0.006832
hhd_slice_1250-metal,synth_cells,21528
hhd_slice_1250-metal,timed_endpoints,13094
hhd_slice_1250-metal,wire_length_um,177526
hhd_top,bench_cycles_per_key,2
hhd_top,bench_report_cycles,1563
hhd_top,cell_area_um2,2052.72
hhd_top,core_area_um2,75372.8
hhd_top,die_area_um2,75582.7
hhd_top,excepted_endpoints,6184
hhd_top,exceptions,18
hhd_top,hold_slack_ns,0.012644
hhd_top,max_delays_ns,0.84
hhd_top,period_ns,0.84
hhd_top,power_mw,234.354
hhd_top,setup_slack_ns,0.041493
hhd_top,synth_cells,6787
hhd_top,timed_endpoints,11606
hhd_top,wire_length_um,427058
hhd_top-eco,bench_cycles_per_key,2
hhd_top-eco,bench_report_cycles,1563
hhd_top-eco,cell_area_um2,2052.72
hhd_top-eco,core_area_um2,75372.8
hhd_top-eco,die_area_um2,75582.7
hhd_top-eco,excepted_endpoints,6184
hhd_top-eco,exceptions,18
hhd_top-eco,hold_slack_ns,0.012644
hhd_top-eco,max_delays_ns,0.84
hhd_top-eco,period_ns,0.84
hhd_top-eco,power_mw,234.809
hhd_top-eco,setup_slack_ns,0.041493
hhd_top-eco,synth_cells,6787
hhd_top-eco,timed_endpoints,11606
hhd_top-eco,top_cells_added,0
hhd_top-eco,top_cells_moved,0
hhd_top-eco,top_cells_removed,0
hhd_top-eco,top_cells_resized,0
hhd_top-eco,wire_length_um,427058
hhd_top-metal,bench_cycles_per_key,2
hhd_top-metal,bench_report_cycles,1563
hhd_top-metal,cell_area_um2,2052.72
hhd_top-metal,core_area_um2,75372.8
hhd_top-metal,die_area_um2,75582.7
hhd_top-metal,excepted_endpoints,6184
hhd_top-metal,exceptions,18
hhd_top-metal,hold_slack_ns,0.012644
hhd_top-metal,max_delays_ns,0.84
hhd_top-metal,period_ns,0.84
hhd_top-metal,power_mw,234.909
hhd_top-metal,setup_slack_ns,0.041493
hhd_top-metal,synth_cells,6787
hhd_top-metal,timed_endpoints,11606
hhd_top-metal,top_cells_added,0
hhd_top-metal,top_cells_moved,0
hhd_top-metal,top_cells_removed,0
hhd_top-metal,top_cells_resized,0
hhd_top-metal,wire_length_um,427058
hhd_top_1250,bench_cycles_per_key,2
hhd_top_1250,bench_report_cycles,1563
hhd_top_1250,cell_area_um2,2052.72
hhd_top_1250,core_area_um2,75372.8
hhd_top_1250,die_area_um2,75582.7
hhd_top_1250,excepted_endpoints,6184
hhd_top_1250,exceptions,18
hhd_top_1250,hold_slack_ns,0.012644
hhd_top_1250,max_delays_ns,0.8
hhd_top_1250,period_ns,0.8
hhd_top_1250,power_mw,238.878
hhd_top_1250,setup_slack_ns,0.00403
hhd_top_1250,synth_cells,6787
hhd_top_1250,timed_endpoints,11606
hhd_top_1250,wire_length_um,427058
hhd_top_1250-eco,bench_cycles_per_key,2
hhd_top_1250-eco,bench_report_cycles,1563
hhd_top_1250-eco,cell_area_um2,2052.72
hhd_top_1250-eco,core_area_um2,75372.8
hhd_top_1250-eco,die_area_um2,75582.7
hhd_top_1250-eco,excepted_endpoints,6184
hhd_top_1250-eco,exceptions,18
hhd_top_1250-eco,hold_slack_ns,0.012644
hhd_top_1250-eco,max_delays_ns,0.8
hhd_top_1250-eco,period_ns,0.8
hhd_top_1250-eco,power_mw,235.499
hhd_top_1250-eco,setup_slack_ns,0.00405
hhd_top_1250-eco,synth_cells,6787
hhd_top_1250-eco,timed_endpoints,11606
hhd_top_1250-eco,top_cells_added,0
hhd_top_1250-eco,top_cells_moved,0
hhd_top_1250-eco,top_cells_removed,0
hhd_top_1250-eco,top_cells_resized,0
hhd_top_1250-eco,wire_length_um,427058
hhd_top_1250-metal,bench_cycles_per_key,2
hhd_top_1250-metal,bench_report_cycles,1563
hhd_top_1250-metal,cell_area_um2,2052.72
hhd_top_1250-metal,core_area_um2,75372.8
hhd_top_1250-metal,die_area_um2,75582.7
hhd_top_1250-metal,excepted_endpoints,6184
hhd_top_1250-metal,exceptions,18
hhd_top_1250-metal,hold_slack_ns,0.012644
hhd_top_1250-metal,max_delays_ns,0.8
hhd_top_1250-metal,period_ns,0.8
hhd_top_1250-metal,power_mw,235.599
hhd_top_1250-metal,setup_slack_ns,0.00428
hhd_top_1250-metal,synth_cells,6787
hhd_top_1250-metal,timed_endpoints,11606
hhd_top_1250-metal,top_cells_added,0
hhd_top_1250-metal,top_cells_moved,0
hhd_top_1250-metal,top_cells_removed,0
hhd_top_1250-metal,top_cells_resized,0
hhd_top_1250-metal,wire_length_um,427058

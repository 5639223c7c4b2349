name,figure,value
hhd_rollup,bench_cycles_per_key,2
hhd_rollup,bench_report_cycles,1563
hhd_rollup,cell_area_um2,4491.44
hhd_rollup,core_area_um2,13364.1
hhd_rollup,die_area_um2,14448.4
hhd_rollup,excepted_endpoints,0
hhd_rollup,exceptions,4
hhd_rollup,hold_slack_ns,0.004929
hhd_rollup,period_ns,0.84
hhd_rollup,power_mw,32.1769
hhd_rollup,setup_slack_ns,0.01171
hhd_rollup,synth_cells,22018
hhd_rollup,timed_endpoints,29490
hhd_rollup,wire_length_um,139287
hhd_slice,bench_cycles_per_key,2
hhd_slice,bench_report_cycles,1563
hhd_slice,cell_area_um2,2851.12
hhd_slice,core_area_um2,5283.79
hhd_slice,die_area_um2,10702.9
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,4
hhd_slice,hold_slack_ns,0.006485
hhd_slice,period_ns,0.84
hhd_slice,power_mw,91.0617
hhd_slice,setup_slack_ns,0.012684
hhd_slice,synth_cells,15275
hhd_slice,timed_endpoints,14146
hhd_slice,wire_length_um,171668
hhd_top,bench_cycles_per_key,2
hhd_top,bench_report_cycles,1563
hhd_top,cell_area_um2,2015.86
hhd_top,core_area_um2,75582.7
hhd_top,die_area_um2,75582.7
hhd_top,excepted_endpoints,6168
hhd_top,exceptions,18
hhd_top,hold_slack_ns,0.008488
hhd_top,max_delays_ns,0.84
hhd_top,period_ns,0.84
hhd_top,power_mw,408.956
hhd_top,setup_slack_ns,0.010246
hhd_top,synth_cells,6780
hhd_top,timed_endpoints,11582
hhd_top,wire_length_um,425137

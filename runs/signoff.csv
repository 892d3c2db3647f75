name,figure,value
vcu_slice,bench_flush_cycles,4109
vcu_slice,bench_report_cycles,16392
vcu_slice,bench_update_end_ns,147263
vcu_slice,bench_update_start_ns,10736
vcu_slice,cell_area_um2,251587
vcu_slice,core_area_um2,906338
vcu_slice,die_area_um2,1.10029e+06
vcu_slice,excepted_endpoints,12
vcu_slice,exceptions,5
vcu_slice,hold_slack_ns,0.054963
vcu_slice,max_delays_ns,8.333
vcu_slice,period_ns,8.333
vcu_slice,power_mw,42.9909
vcu_slice,setup_slack_ns,0.284851
vcu_slice,synth_cells,11157
vcu_slice,timed_endpoints,20839
vcu_slice,wire_length_um,1.45146e+06
vcu_top,bench_flush_cycles,4109
vcu_top,bench_report_cycles,16392
vcu_top,bench_update_end_ns,147263
vcu_top,bench_update_start_ns,10736
vcu_top,cell_area_um2,436966
vcu_top,core_area_um2,2.37454e+06
vcu_top,die_area_um2,7.14329e+06
vcu_top,excepted_endpoints,2936
vcu_top,exceptions,14
vcu_top,hold_slack_ns,0.091795
vcu_top,max_delays_ns,118.333
vcu_top,period_ns,8.333
vcu_top,power_mw,184.407
vcu_top,setup_slack_ns,0.38196
vcu_top,synth_cells,12317
vcu_top,timed_endpoints,50634
vcu_top,wire_length_um,2.20138e+06

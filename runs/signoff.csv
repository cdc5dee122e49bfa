name,figure,value
lmx,bench_ctrl_latency_cycles,8
lmx,bench_cycles,9014
lmx,bench_grant_loop_cycles,1
lmx,bench_link_busy_pct,100
lmx,bench_lone_stream_pct,100
lmx,cell_area_um2,671497
lmx,core_area_um2,3.44863e+06
lmx,die_area_um2,3.52778e+06
lmx,excepted_endpoints,10782
lmx,exceptions,8
lmx,hold_slack_ns,0.024481
lmx,max_delays_ns,23.5
lmx,period_ns,7.142
lmx,power_mw,31.7047
lmx,setup_slack_ns,0.619566
lmx,synth_cells,28780
lmx,timed_endpoints,34396
lmx,wire_length_um,3.95275e+06
lmx_eco,bench_ctrl_latency_cycles,8
lmx_eco,bench_cycles,9014
lmx_eco,bench_grant_loop_cycles,1
lmx_eco,bench_link_busy_pct,100
lmx_eco,bench_lone_stream_pct,100
lmx_eco,cell_area_um2,671497
lmx_eco,core_area_um2,3.44863e+06
lmx_eco,die_area_um2,3.52778e+06
lmx_eco,eco_changed_cells,76
lmx_eco,excepted_endpoints,10782
lmx_eco,exceptions,8
lmx_eco,hold_slack_ns,0.024649
lmx_eco,max_delays_ns,23.5
lmx_eco,period_ns,7.142
lmx_eco,power_mw,31.8462
lmx_eco,setup_slack_ns,0.619566
lmx_eco,synth_cells,28780
lmx_eco,timed_endpoints,34396
lmx_eco,wire_length_um,3.99412e+06
lmx_eco_fix1,bench_ctrl_latency_cycles,8
lmx_eco_fix1,bench_cycles,9014
lmx_eco_fix1,bench_grant_loop_cycles,1
lmx_eco_fix1,bench_link_busy_pct,100
lmx_eco_fix1,bench_lone_stream_pct,100
lmx_eco_fix1,cell_area_um2,671497
lmx_eco_fix1,core_area_um2,3.44863e+06
lmx_eco_fix1,die_area_um2,3.52778e+06
lmx_eco_fix1,excepted_endpoints,10782
lmx_eco_fix1,exceptions,8
lmx_eco_fix1,hold_slack_ns,0.022702
lmx_eco_fix1,max_delays_ns,23.5
lmx_eco_fix1,period_ns,7.142
lmx_eco_fix1,power_mw,31.8569
lmx_eco_fix1,setup_slack_ns,0.615296
lmx_eco_fix1,synth_cells,28813
lmx_eco_fix1,timed_endpoints,34396
lmx_eco_fix1,wire_length_um,4.00486e+06
lmx_fix1,bench_ctrl_latency_cycles,8
lmx_fix1,bench_cycles,9014
lmx_fix1,bench_grant_loop_cycles,1
lmx_fix1,bench_link_busy_pct,100
lmx_fix1,bench_lone_stream_pct,100
lmx_fix1,cell_area_um2,671497
lmx_fix1,core_area_um2,3.44863e+06
lmx_fix1,die_area_um2,3.52778e+06
lmx_fix1,excepted_endpoints,10782
lmx_fix1,exceptions,8
lmx_fix1,hold_slack_ns,0.022549
lmx_fix1,max_delays_ns,23.5
lmx_fix1,period_ns,7.142
lmx_fix1,power_mw,31.7153
lmx_fix1,setup_slack_ns,0.615296
lmx_fix1,synth_cells,28813
lmx_fix1,timed_endpoints,34396
lmx_fix1,wire_length_um,3.96348e+06

name,figure,value
lmx,bench_ctrl_latency_cycles,8
lmx,bench_cycles,9014
lmx,bench_grant_loop_cycles,1
lmx,bench_link_busy_pct,100
lmx,bench_lone_stream_pct,100
lmx,cell_area_um2,659233
lmx,core_area_um2,3.44863e+06
lmx,die_area_um2,3.52778e+06
lmx,excepted_endpoints,10782
lmx,exceptions,8
lmx,hold_slack_ns,0.008743
lmx,max_delays_ns,23.5
lmx,period_ns,7.142
lmx,power_mw,41.1236
lmx,setup_slack_ns,0.564415
lmx,synth_cells,30379
lmx,timed_endpoints,34316
lmx,wire_length_um,3.7929e+06
lmx_eco,bench_ctrl_latency_cycles,8
lmx_eco,bench_cycles,9014
lmx_eco,bench_grant_loop_cycles,1
lmx_eco,bench_link_busy_pct,100
lmx_eco,bench_lone_stream_pct,100
lmx_eco,cell_area_um2,659233
lmx_eco,core_area_um2,3.44863e+06
lmx_eco,die_area_um2,3.52778e+06
lmx_eco,eco_changed_cells,76
lmx_eco,excepted_endpoints,10782
lmx_eco,exceptions,8
lmx_eco,hold_slack_ns,0.008916
lmx_eco,max_delays_ns,23.5
lmx_eco,period_ns,7.142
lmx_eco,power_mw,41.2586
lmx_eco,setup_slack_ns,0.564415
lmx_eco,synth_cells,30379
lmx_eco,timed_endpoints,34316
lmx_eco,wire_length_um,3.83408e+06

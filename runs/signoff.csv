name,figure,value
lmx,bench_ctrl_latency_cycles,10
lmx,bench_cycles,9028
lmx,bench_grant_loop_cycles,1
lmx,bench_link_busy_pct,100
lmx,bench_lone_stream_pct,100
lmx,cell_area_um2,751276
lmx,core_area_um2,3.44863e+06
lmx,die_area_um2,3.52778e+06
lmx,excepted_endpoints,13226
lmx,exceptions,8
lmx,hold_slack_ns,0.019277
lmx,max_delays_ns,23.5
lmx,period_ns,7.142
lmx,power_mw,33.9189
lmx,setup_slack_ns,1.18768
lmx,synth_cells,27756
lmx,timed_endpoints,41826
lmx,wire_length_um,4.28795e+06
lmx_eco,bench_ctrl_latency_cycles,10
lmx_eco,bench_cycles,9028
lmx_eco,bench_grant_loop_cycles,1
lmx_eco,bench_link_busy_pct,100
lmx_eco,bench_lone_stream_pct,100
lmx_eco,cell_area_um2,751388
lmx_eco,core_area_um2,3.44863e+06
lmx_eco,die_area_um2,3.52778e+06
lmx_eco,eco_changed_cells,99
lmx_eco,excepted_endpoints,13226
lmx_eco,exceptions,8
lmx_eco,hold_slack_ns,0.019275
lmx_eco,max_delays_ns,23.5
lmx_eco,period_ns,7.142
lmx_eco,power_mw,34.0617
lmx_eco,setup_slack_ns,1.18768
lmx_eco,synth_cells,27756
lmx_eco,timed_endpoints,41826
lmx_eco,wire_length_um,4.32895e+06
lmx_eco_fix1,bench_ctrl_latency_cycles,10
lmx_eco_fix1,bench_cycles,9028
lmx_eco_fix1,bench_grant_loop_cycles,1
lmx_eco_fix1,bench_link_busy_pct,100
lmx_eco_fix1,bench_lone_stream_pct,100
lmx_eco_fix1,cell_area_um2,751388
lmx_eco_fix1,core_area_um2,3.44863e+06
lmx_eco_fix1,die_area_um2,3.52778e+06
lmx_eco_fix1,excepted_endpoints,13226
lmx_eco_fix1,exceptions,8
lmx_eco_fix1,hold_slack_ns,0.019165
lmx_eco_fix1,max_delays_ns,23.5
lmx_eco_fix1,period_ns,7.142
lmx_eco_fix1,power_mw,34.0644
lmx_eco_fix1,setup_slack_ns,1.18681
lmx_eco_fix1,synth_cells,27819
lmx_eco_fix1,timed_endpoints,41826
lmx_eco_fix1,wire_length_um,4.33403e+06
lmx_fix1,bench_ctrl_latency_cycles,10
lmx_fix1,bench_cycles,9028
lmx_fix1,bench_grant_loop_cycles,1
lmx_fix1,bench_link_busy_pct,100
lmx_fix1,bench_lone_stream_pct,100
lmx_fix1,cell_area_um2,751276
lmx_fix1,core_area_um2,3.44863e+06
lmx_fix1,die_area_um2,3.52778e+06
lmx_fix1,excepted_endpoints,13226
lmx_fix1,exceptions,8
lmx_fix1,hold_slack_ns,0.019167
lmx_fix1,max_delays_ns,23.5
lmx_fix1,period_ns,7.142
lmx_fix1,power_mw,33.9216
lmx_fix1,setup_slack_ns,1.18681
lmx_fix1,synth_cells,27819
lmx_fix1,timed_endpoints,41826
lmx_fix1,wire_length_um,4.29302e+06
lmx_q1k,bench_ctrl_latency_cycles,10
lmx_q1k,bench_cycles,11528
lmx_q1k,bench_grant_loop_cycles,1
lmx_q1k,bench_link_busy_pct,100
lmx_q1k,bench_lone_stream_pct,100
lmx_q1k,cell_area_um2,760829
lmx_q1k,core_area_um2,4.82852e+06
lmx_q1k,die_area_um2,4.92209e+06
lmx_q1k,excepted_endpoints,13322
lmx_q1k,exceptions,8
lmx_q1k,hold_slack_ns,0.029892
lmx_q1k,max_delays_ns,23.5
lmx_q1k,period_ns,7.142
lmx_q1k,power_mw,40.2262
lmx_q1k,setup_slack_ns,0.372697
lmx_q1k,synth_cells,28499
lmx_q1k,timed_endpoints,42142
lmx_q1k,wire_length_um,4.4548e+06
lmx_s160,bench_ctrl_latency_cycles,10
lmx_s160,bench_cycles,9028
lmx_s160,bench_grant_loop_cycles,1
lmx_s160,bench_link_busy_pct,100
lmx_s160,bench_lone_stream_pct,100
lmx_s160,cell_area_um2,751276
lmx_s160,core_area_um2,3.44863e+06
lmx_s160,die_area_um2,3.52778e+06
lmx_s160,excepted_endpoints,13226
lmx_s160,exceptions,8
lmx_s160,hold_slack_ns,0.019277
lmx_s160,max_delays_ns,23.1
lmx_s160,period_ns,6.25
lmx_s160,power_mw,38.7581
lmx_s160,setup_slack_ns,0.295674
lmx_s160,synth_cells,27756
lmx_s160,timed_endpoints,41826
lmx_s160,wire_length_um,4.28795e+06
lmx_s160_eco,bench_ctrl_latency_cycles,10
lmx_s160_eco,bench_cycles,9028
lmx_s160_eco,bench_grant_loop_cycles,1
lmx_s160_eco,bench_link_busy_pct,100
lmx_s160_eco,bench_lone_stream_pct,100
lmx_s160_eco,cell_area_um2,751388
lmx_s160_eco,core_area_um2,3.44863e+06
lmx_s160_eco,die_area_um2,3.52778e+06
lmx_s160_eco,eco_changed_cells,99
lmx_s160_eco,excepted_endpoints,13226
lmx_s160_eco,exceptions,8
lmx_s160_eco,hold_slack_ns,0.019275
lmx_s160_eco,max_delays_ns,23.1
lmx_s160_eco,period_ns,6.25
lmx_s160_eco,power_mw,38.9213
lmx_s160_eco,setup_slack_ns,0.295674
lmx_s160_eco,synth_cells,27756
lmx_s160_eco,timed_endpoints,41826
lmx_s160_eco,wire_length_um,4.32895e+06
lmx_s160_eco_fix1,bench_ctrl_latency_cycles,10
lmx_s160_eco_fix1,bench_cycles,9028
lmx_s160_eco_fix1,bench_grant_loop_cycles,1
lmx_s160_eco_fix1,bench_link_busy_pct,100
lmx_s160_eco_fix1,bench_lone_stream_pct,100
lmx_s160_eco_fix1,cell_area_um2,751388
lmx_s160_eco_fix1,core_area_um2,3.44863e+06
lmx_s160_eco_fix1,die_area_um2,3.52778e+06
lmx_s160_eco_fix1,excepted_endpoints,13226
lmx_s160_eco_fix1,exceptions,8
lmx_s160_eco_fix1,hold_slack_ns,0.019165
lmx_s160_eco_fix1,max_delays_ns,23.1
lmx_s160_eco_fix1,period_ns,6.25
lmx_s160_eco_fix1,power_mw,38.9243
lmx_s160_eco_fix1,setup_slack_ns,0.294815
lmx_s160_eco_fix1,synth_cells,27819
lmx_s160_eco_fix1,timed_endpoints,41826
lmx_s160_eco_fix1,wire_length_um,4.33403e+06
lmx_s160_fix1,bench_ctrl_latency_cycles,10
lmx_s160_fix1,bench_cycles,9028
lmx_s160_fix1,bench_grant_loop_cycles,1
lmx_s160_fix1,bench_link_busy_pct,100
lmx_s160_fix1,bench_lone_stream_pct,100
lmx_s160_fix1,cell_area_um2,751276
lmx_s160_fix1,core_area_um2,3.44863e+06
lmx_s160_fix1,die_area_um2,3.52778e+06
lmx_s160_fix1,excepted_endpoints,13226
lmx_s160_fix1,exceptions,8
lmx_s160_fix1,hold_slack_ns,0.019167
lmx_s160_fix1,max_delays_ns,23.1
lmx_s160_fix1,period_ns,6.25
lmx_s160_fix1,power_mw,38.7611
lmx_s160_fix1,setup_slack_ns,0.294815
lmx_s160_fix1,synth_cells,27819
lmx_s160_fix1,timed_endpoints,41826
lmx_s160_fix1,wire_length_um,4.29302e+06

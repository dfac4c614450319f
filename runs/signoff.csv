name,figure,value
acq_sweep,bench_replay_cycles,8209
acq_sweep,cell_area_um2,571208
acq_sweep,core_area_um2,2.0736e+06
acq_sweep,die_area_um2,2.09913e+06
acq_sweep,excepted_endpoints,0
acq_sweep,exceptions,5
acq_sweep,hold_slack_ns,0.022326
acq_sweep,period_ns,7.142
acq_sweep,power_mw,20.3717
acq_sweep,setup_slack_ns,0.481154
acq_sweep,synth_cells,32441
acq_sweep,timed_endpoints,26431
acq_sweep,wire_length_um,2.45664e+06
hilsar_acq,bench_live_latency_cycles,10
hilsar_acq,bench_live_latency_rail_off_cycles,10
hilsar_acq,bench_loop_latency_cycles,13
hilsar_acq,bench_replay_cycles,8216
hilsar_acq,cell_area_um2,424276
hilsar_acq,core_area_um2,1.1266e+06
hilsar_acq,die_area_um2,3.31919e+06
hilsar_acq,excepted_endpoints,3364
hilsar_acq,exceptions,15
hilsar_acq,hold_slack_ns,0.050781
hilsar_acq,max_delays_ns,67.142
hilsar_acq,period_ns,7.142
hilsar_acq,power_mw,33.409
hilsar_acq,setup_slack_ns,0.607971
hilsar_acq,synth_cells,23959
hilsar_acq,timed_endpoints,29814
hilsar_acq,wire_length_um,1.53629e+06
hilsar_acq_eco1,bench_live_latency_cycles,10
hilsar_acq_eco1,bench_live_latency_rail_off_cycles,10
hilsar_acq_eco1,bench_loop_latency_cycles,13
hilsar_acq_eco1,bench_replay_cycles,8216
hilsar_acq_eco1,cell_area_um2,436082
hilsar_acq_eco1,core_area_um2,1.1266e+06
hilsar_acq_eco1,die_area_um2,3.31919e+06
hilsar_acq_eco1,excepted_endpoints,3174
hilsar_acq_eco1,exceptions,15
hilsar_acq_eco1,hold_slack_ns,0.09054
hilsar_acq_eco1,max_delays_ns,67.142
hilsar_acq_eco1,period_ns,7.142
hilsar_acq_eco1,power_mw,52.6664
hilsar_acq_eco1,setup_slack_ns,0.26077
hilsar_acq_eco1,synth_cells,26817
hilsar_acq_eco1,timed_endpoints,29095
hilsar_acq_eco1,wire_length_um,1.62586e+06

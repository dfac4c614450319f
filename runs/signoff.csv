name,figure,value
acq_sweep,bench_live_latency_cycles,10
acq_sweep,bench_loop_latency_cycles,13
acq_sweep,bench_replay_cycles,8216
acq_sweep,cell_area_um2,590141
acq_sweep,core_area_um2,2.0736e+06
acq_sweep,die_area_um2,2.09913e+06
acq_sweep,excepted_endpoints,0
acq_sweep,exceptions,5
acq_sweep,hold_slack_ns,0.07478
acq_sweep,period_ns,7.142
acq_sweep,power_mw,16.3501
acq_sweep,setup_slack_ns,0.420068
acq_sweep,synth_cells,34037
acq_sweep,timed_endpoints,26305
acq_sweep,wire_length_um,2.49206e+06

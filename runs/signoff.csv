name,figure,value
senna_spm,bench_candidate_latency_cycles,37
senna_spm,bench_candidate_rate_mps,75
senna_spm,bench_point_latency_cycles,7
senna_spm,bench_point_rate_mps,300
senna_spm,bench_window_depth,32
senna_spm,candidate_latency_over_depth,5
senna_spm,cell_area_um2,535336
senna_spm,cell_power_mw,46.3004
senna_spm,core_area_um2,6.52106e+06
senna_spm,die_area_um2,7.00454e+06
senna_spm,excepted_endpoints,310
senna_spm,exceptions,10
senna_spm,hold_slack_ns,0.081161
senna_spm,max_delays_ns,13.333
senna_spm,period_ns,13.333
senna_spm,power_mw,110.499
senna_spm,setup_slack_ns,3.60324
senna_spm,synth_cells,29321
senna_spm,timed_endpoints,64061
senna_spm,wire_length_um,3.98475e+06
senna_spm-100,bench_candidate_latency_cycles,37
senna_spm-100,bench_candidate_rate_mps,100
senna_spm-100,bench_point_latency_cycles,7
senna_spm-100,bench_point_rate_mps,400
senna_spm-100,bench_window_depth,32
senna_spm-100,candidate_latency_over_depth,5
senna_spm-100,cell_area_um2,535336
senna_spm-100,cell_power_mw,59.6171
senna_spm-100,core_area_um2,6.52106e+06
senna_spm-100,die_area_um2,7.00454e+06
senna_spm-100,excepted_endpoints,310
senna_spm-100,exceptions,10
senna_spm-100,hold_slack_ns,0.081161
senna_spm-100,max_delays_ns,10
senna_spm-100,period_ns,10
senna_spm-100,power_mw,123.831
senna_spm-100,setup_slack_ns,0.270242
senna_spm-100,synth_cells,29321
senna_spm-100,timed_endpoints,64061
senna_spm-100,wire_length_um,3.98475e+06
senna_spm-eco,bench_candidate_latency_cycles,37
senna_spm-eco,bench_candidate_rate_mps,75
senna_spm-eco,bench_point_latency_cycles,7
senna_spm-eco,bench_point_rate_mps,300
senna_spm-eco,bench_window_depth,32
senna_spm-eco,candidate_latency_over_depth,5
senna_spm-eco,cell_area_um2,525388
senna_spm-eco,cell_power_mw,46.3937
senna_spm-eco,core_area_um2,6.52106e+06
senna_spm-eco,die_area_um2,7.00454e+06
senna_spm-eco,excepted_endpoints,198
senna_spm-eco,exceptions,11
senna_spm-eco,hold_slack_ns,0.090036
senna_spm-eco,max_delays_ns,13.333
senna_spm-eco,period_ns,13.333
senna_spm-eco,power_mw,110.605
senna_spm-eco,setup_slack_ns,1.32749
senna_spm-eco,synth_cells,28180
senna_spm-eco,timed_endpoints,52455
senna_spm-eco,wire_length_um,3.93769e+06
senna_spm-rehearsal,bench_candidate_latency_cycles,37
senna_spm-rehearsal,bench_candidate_rate_mps,100
senna_spm-rehearsal,bench_point_latency_cycles,7
senna_spm-rehearsal,bench_point_rate_mps,400
senna_spm-rehearsal,bench_window_depth,32
senna_spm-rehearsal,candidate_latency_over_depth,5
senna_spm-rehearsal,cell_area_um2,535336
senna_spm-rehearsal,cell_power_mw,59.6183
senna_spm-rehearsal,core_area_um2,6.52106e+06
senna_spm-rehearsal,die_area_um2,7.00454e+06
senna_spm-rehearsal,excepted_endpoints,310
senna_spm-rehearsal,exceptions,10
senna_spm-rehearsal,hold_slack_ns,0.081161
senna_spm-rehearsal,max_delays_ns,10
senna_spm-rehearsal,period_ns,10
senna_spm-rehearsal,power_mw,123.832
senna_spm-rehearsal,setup_slack_ns,0.27007
senna_spm-rehearsal,synth_cells,29321
senna_spm-rehearsal,timed_endpoints,64061
senna_spm-rehearsal,wire_length_um,3.98481e+06

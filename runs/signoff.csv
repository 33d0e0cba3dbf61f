name,figure,value
acq_lane,bench_latency_cycles,282
acq_lane,bench_latency_spread_cycles,0
acq_lane,bench_peak_end_ns,27503
acq_lane,bench_peak_start_ns,9978
acq_lane,bench_sum_latency_cycles,271
acq_lane,cell_area_um2,902034
acq_lane,core_area_um2,1.67615e+06
acq_lane,die_area_um2,1.70817e+06
acq_lane,excepted_endpoints,0
acq_lane,exceptions,1
acq_lane,hold_slack_ns,0.040362
acq_lane,period_ns,6.41
acq_lane,power_mw,106.205
acq_lane,setup_slack_ns,0.109496
acq_lane,synth_cells,42714
acq_lane,timed_endpoints,44714
acq_lane,wire_length_um,1.74525e+06
acq_top,bench_latency_cycles,398
acq_top,bench_latency_spread_cycles,0
acq_top,bench_peak_end_ns,60610
acq_top,bench_peak_start_ns,17503
acq_top,bench_symbol_cycles,155
acq_top,cell_area_um2,1.1282e+06
acq_top,core_area_um2,9.7124e+06
acq_top,die_area_um2,1.06169e+07
acq_top,excepted_endpoints,678
acq_top,exceptions,8
acq_top,hold_slack_ns,0.090772
acq_top,max_delays_ns,6.41
acq_top,period_ns,6.41
acq_top,power_mw,534.309
acq_top,setup_slack_ns,0.0751
acq_top,synth_cells,59751
acq_top,timed_endpoints,56998
acq_top,wire_length_um,5.50633e+06

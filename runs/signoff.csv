name,figure,value
cib,bench_cycles,2804
cib,bench_drain_rate_pct,100
cib,bench_idle_latency_cycles,12
cib,bench_line_rate_pct,100
cib,cell_area_um2,6827.68
cib,core_area_um2,72775.8
cib,die_area_um2,74046
cib,excepted_endpoints,37
cib,exceptions,7
cib,hold_slack_ns,0.009937
cib,max_delays_ns,3
cib,period_ns,1
cib,power_mw,134.9
cib,setup_slack_ns,0.066496
cib,synth_cells,33723
cib,timed_endpoints,44550
cib,wire_length_um,544699
cib_lane,bench_cycles,2804
cib_lane,bench_drain_rate_pct,100
cib_lane,bench_idle_latency_cycles,12
cib_lane,bench_line_rate_pct,100
cib_lane,cell_area_um2,1581.38
cib_lane,core_area_um2,8727.3
cib_lane,die_area_um2,9135.54
cib_lane,excepted_endpoints,4
cib_lane,exceptions,3
cib_lane,hold_slack_ns,0.009467
cib_lane,period_ns,1
cib_lane,power_mw,26.387
cib_lane,setup_slack_ns,0.155776
cib_lane,synth_cells,8447
cib_lane,timed_endpoints,11876
cib_lane,wire_length_um,110077

name,figure,value
cib,bench_cycles,2804
cib,bench_drain_rate_pct,100
cib,bench_idle_latency_cycles,12
cib,bench_line_rate_pct,100
cib,cell_area_um2,6827.57
cib,core_area_um2,72775.8
cib,die_area_um2,74046
cib,excepted_endpoints,37
cib,exceptions,7
cib,hold_slack_ns,0.012195
cib,max_delays_ns,3
cib,period_ns,1
cib,power_mw,135.242
cib,setup_slack_ns,0.041238
cib,synth_cells,29933
cib,timed_endpoints,44570
cib,wire_length_um,547699
cib_eco,bench_cycles,2804
cib_eco,bench_drain_rate_pct,100
cib_eco,bench_idle_latency_cycles,12
cib_eco,bench_line_rate_pct,100
cib_eco,cell_area_um2,6834.35
cib_eco,core_area_um2,72775.8
cib_eco,die_area_um2,74046
cib_eco,eco_cells_added_or_moved,81
cib_eco,excepted_endpoints,37
cib_eco,exceptions,7
cib_eco,hold_slack_ns,0.012196
cib_eco,max_delays_ns,3
cib_eco,period_ns,1
cib_eco,power_mw,135.254
cib_eco,setup_slack_ns,0.027587
cib_eco,synth_cells,30154
cib_eco,timed_endpoints,44574
cib_eco,wire_length_um,549132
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

name,figure,value
cib,bench_cycles,2804
cib,bench_drain_rate_pct,100
cib,bench_idle_latency_cycles,12
cib,bench_line_rate_pct,100
cib,cell_area_um2,7700.51
cib,core_area_um2,60683.1
cib,die_area_um2,61889.2
cib,excepted_endpoints,37
cib,exceptions,7
cib,hold_slack_ns,0.012612
cib,max_delays_ns,2.727
cib,period_ns,0.909
cib,power_mw,132.949
cib,setup_slack_ns,0.016205
cib,synth_cells,32976
cib,timed_endpoints,44878
cib,wire_length_um,690707
cib_eco,bench_cycles,2804
cib_eco,bench_drain_rate_pct,100
cib_eco,bench_idle_latency_cycles,12
cib_eco,bench_line_rate_pct,100
cib_eco,cell_area_um2,7700.51
cib_eco,core_area_um2,60683.1
cib_eco,die_area_um2,61889.2
cib_eco,eco_cells_added_or_moved,0
cib_eco,excepted_endpoints,37
cib_eco,exceptions,7
cib_eco,hold_slack_ns,0.007428
cib_eco,max_delays_ns,2.727
cib_eco,period_ns,0.909
cib_eco,power_mw,132.975
cib_eco,setup_slack_ns,0.004478
cib_eco,synth_cells,30434
cib_eco,timed_endpoints,44882
cib_eco,wire_length_um,692968
cib_lane,bench_cycles,2804
cib_lane,bench_drain_rate_pct,100
cib_lane,bench_idle_latency_cycles,12
cib_lane,bench_line_rate_pct,100
cib_lane,cell_area_um2,1615.46
cib_lane,core_area_um2,8727.3
cib_lane,die_area_um2,9135.54
cib_lane,excepted_endpoints,4
cib_lane,exceptions,3
cib_lane,hold_slack_ns,0.013554
cib_lane,period_ns,0.909
cib_lane,power_mw,25.8766
cib_lane,setup_slack_ns,0.055391
cib_lane,synth_cells,8627
cib_lane,timed_endpoints,12226
cib_lane,wire_length_um,110319

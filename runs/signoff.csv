name,figure,value
ncic,bench_lanes,3
ncic,bench_window_latency_cycles,14037
ncic,cell_area_um2,996895
ncic,core_area_um2,3.09612e+06
ncic,die_area_um2,3.1751e+06
ncic,excepted_endpoints,1012
ncic,exceptions,18
ncic,four_lane_latency_excess_cycles,0
ncic,hold_slack_ns,0.031017
ncic,max_delays_ns,130.885
ncic,period_ns,8.333
ncic,power_mw,32.096
ncic,setup_slack_ns,0.612387
ncic,synth_cells,44573
ncic,timed_endpoints,40126
ncic,wire_length_um,3.43146e+06
ncic_eco1,bench_lanes,3
ncic_eco1,bench_window_latency_cycles,14036
ncic_eco1,cell_area_um2,1.09133e+06
ncic_eco1,core_area_um2,3.09612e+06
ncic_eco1,die_area_um2,3.1751e+06
ncic_eco1,excepted_endpoints,1450
ncic_eco1,exceptions,18
ncic_eco1,four_lane_latency_excess_cycles,0
ncic_eco1,hold_slack_ns,0.05277
ncic_eco1,max_delays_ns,130.885
ncic_eco1,period_ns,8.333
ncic_eco1,power_mw,38.0344
ncic_eco1,setup_slack_ns,0.787184
ncic_eco1,synth_cells,47443
ncic_eco1,timed_endpoints,40093
ncic_eco1,wire_length_um,3.6093e+06
ncic_eco2,bench_lanes,3
ncic_eco2,bench_window_latency_cycles,14037
ncic_eco2,cell_area_um2,996895
ncic_eco2,core_area_um2,3.09612e+06
ncic_eco2,die_area_um2,3.1751e+06
ncic_eco2,excepted_endpoints,1016
ncic_eco2,exceptions,18
ncic_eco2,four_lane_latency_excess_cycles,0
ncic_eco2,hold_slack_ns,0.031017
ncic_eco2,max_delays_ns,130.885
ncic_eco2,period_ns,8.333
ncic_eco2,power_mw,32.1083
ncic_eco2,setup_slack_ns,0.612387
ncic_eco2,synth_cells,44633
ncic_eco2,timed_endpoints,40134
ncic_eco2,wire_length_um,3.43789e+06

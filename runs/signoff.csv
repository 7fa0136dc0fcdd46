name,figure,value
mps_part,bench_cycles,73208
mps_part,bench_drain_cycles,2104
mps_part,bench_sustained_events_per_kcycle,3746
mps_part,bench_traffic_full_ns,492717
mps_part,cell_area_um2,329600
mps_part,core_area_um2,1.6165e+06
mps_part,die_area_um2,1.65639e+06
mps_part,excepted_endpoints,8
mps_part,exceptions,10
mps_part,hold_slack_ns,0.044679
mps_part,max_delays_ns,4
mps_part,period_ns,8.51
mps_part,power_mw,23.7302
mps_part,setup_slack_ns,0.439911
mps_part,synth_cells,14251
mps_part,timed_endpoints,16251
mps_part,wire_length_um,1.53702e+06
mps_top,bench_cycles,73208
mps_top,bench_drain_cycles,2104
mps_top,bench_sustained_events_per_kcycle,3746
mps_top,bench_traffic_full_ns,492717
mps_top,cell_area_um2,505013
mps_top,core_area_um2,8.03535e+06
mps_top,die_area_um2,8.28173e+06
mps_top,excepted_endpoints,26
mps_top,exceptions,11
mps_top,hold_slack_ns,0.083489
mps_top,max_delays_ns,4
mps_top,period_ns,8.51
mps_top,power_mw,118.068
mps_top,setup_slack_ns,0.278041
mps_top,synth_cells,23052
mps_top,timed_endpoints,24394
mps_top,wire_length_um,3.16447e+06
mps_top_eco,bench_cycles,73208
mps_top_eco,bench_drain_cycles,2104
mps_top_eco,bench_sustained_events_per_kcycle,3746
mps_top_eco,bench_traffic_full_ns,492717
mps_top_eco,cell_area_um2,505013
mps_top_eco,core_area_um2,8.03535e+06
mps_top_eco,die_area_um2,8.28173e+06
mps_top_eco,excepted_endpoints,26
mps_top_eco,exceptions,11
mps_top_eco,hold_slack_ns,0.083152
mps_top_eco,max_delays_ns,4
mps_top_eco,period_ns,8.51
mps_top_eco,power_mw,118.099
mps_top_eco,setup_slack_ns,0.278035
mps_top_eco,synth_cells,23293
mps_top_eco,timed_endpoints,24412
mps_top_eco,wire_length_um,3.16911e+06

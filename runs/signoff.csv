name,figure,value
sat_engine,bench_cycles,41193
sat_engine,bench_latency_cycles,10
sat_engine,bench_pixels_per_cycle,4
sat_engine,cell_area_um2,712651
sat_engine,core_area_um2,3.39447e+06
sat_engine,die_area_um2,3.47723e+06
sat_engine,excepted_endpoints,8
sat_engine,exceptions,6
sat_engine,hold_slack_ns,0.016753
sat_engine,max_delays_ns,8.696
sat_engine,period_ns,8.696
sat_engine,power_mw,91.1944
sat_engine,setup_slack_ns,0.356063
sat_engine,synth_cells,33472
sat_engine,timed_endpoints,28775
sat_engine,wire_length_um,2.44068e+06
sat_engine_125,bench_cycles,41193
sat_engine_125,bench_latency_cycles,10
sat_engine_125,bench_pixels_per_cycle,4
sat_engine_125,cell_area_um2,718205
sat_engine_125,core_area_um2,3.39447e+06
sat_engine_125,die_area_um2,3.47723e+06
sat_engine_125,excepted_endpoints,8
sat_engine_125,exceptions,6
sat_engine_125,hold_slack_ns,0.020072
sat_engine_125,max_delays_ns,8
sat_engine_125,period_ns,8
sat_engine_125,power_mw,99.3767
sat_engine_125,setup_slack_ns,0.163424
sat_engine_125,synth_cells,32636
sat_engine_125,timed_endpoints,28775
sat_engine_125,wire_length_um,2.50728e+06
sat_engine_compact,bench_cycles,41193
sat_engine_compact,bench_latency_cycles,10
sat_engine_compact,bench_pixels_per_cycle,4
sat_engine_compact,cell_area_um2,754195
sat_engine_compact,core_area_um2,2.66567e+06
sat_engine_compact,die_area_um2,2.7371e+06
sat_engine_compact,excepted_endpoints,8
sat_engine_compact,exceptions,6
sat_engine_compact,hold_slack_ns,0.050303
sat_engine_compact,max_delays_ns,8.696
sat_engine_compact,period_ns,8.696
sat_engine_compact,power_mw,90.9209
sat_engine_compact,setup_slack_ns,0.271511
sat_engine_compact,synth_cells,33313
sat_engine_compact,timed_endpoints,28775
sat_engine_compact,wire_length_um,2.88693e+06
sat_engine_eco,bench_cycles,41193
sat_engine_eco,bench_latency_cycles,10
sat_engine_eco,bench_pixels_per_cycle,4
sat_engine_eco,cell_area_um2,715302
sat_engine_eco,core_area_um2,3.39447e+06
sat_engine_eco,die_area_um2,3.47723e+06
sat_engine_eco,eco_changed_pct,0.614898
sat_engine_eco,excepted_endpoints,8
sat_engine_eco,exceptions,6
sat_engine_eco,hold_slack_ns,0.050486
sat_engine_eco,max_delays_ns,8.696
sat_engine_eco,period_ns,8.696
sat_engine_eco,power_mw,91.2249
sat_engine_eco,setup_slack_ns,0.38135
sat_engine_eco,synth_cells,33472
sat_engine_eco,timed_endpoints,28775
sat_engine_eco,wire_length_um,2.44173e+06

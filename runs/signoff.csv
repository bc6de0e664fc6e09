name,figure,value
sat_engine,bench_cycles,41193
sat_engine,bench_latency_cycles,10
sat_engine,bench_pixels_per_cycle,4
sat_engine,cell_area_um2,717107
sat_engine,core_area_um2,3.39447e+06
sat_engine,die_area_um2,3.47723e+06
sat_engine,excepted_endpoints,8
sat_engine,exceptions,6
sat_engine,hold_slack_ns,0.010491
sat_engine,max_delays_ns,8.696
sat_engine,period_ns,8.696
sat_engine,power_mw,91.2972
sat_engine,setup_slack_ns,0.101324
sat_engine,synth_cells,33511
sat_engine,timed_endpoints,28764
sat_engine,wire_length_um,2.46268e+06
sat_engine_eco,bench_cycles,41193
sat_engine_eco,bench_latency_cycles,10
sat_engine_eco,bench_pixels_per_cycle,4
sat_engine_eco,cell_area_um2,719386
sat_engine_eco,core_area_um2,3.39447e+06
sat_engine_eco,die_area_um2,3.47723e+06
sat_engine_eco,eco_changed_pct,0.555325
sat_engine_eco,excepted_endpoints,8
sat_engine_eco,exceptions,6
sat_engine_eco,hold_slack_ns,0.029395
sat_engine_eco,max_delays_ns,8.696
sat_engine_eco,period_ns,8.696
sat_engine_eco,power_mw,91.3239
sat_engine_eco,setup_slack_ns,0.101226
sat_engine_eco,synth_cells,33511
sat_engine_eco,timed_endpoints,28764
sat_engine_eco,wire_length_um,2.4625e+06

name,figure,value
forssa_cce,bench_beamlet_pixels_per_kcycle,1000
forssa_cce,bench_row_latency_cycles,16
forssa_cce,cell_area_um2,995498
forssa_cce,core_area_um2,5.53247e+06
forssa_cce,die_area_um2,5.73548e+06
forssa_cce,excepted_endpoints,1395
forssa_cce,exceptions,14
forssa_cce,hold_slack_ns,0.018565
forssa_cce,max_delays_ns,47.25
forssa_cce,period_ns,7.25
forssa_cce,power_mw,57.9338
forssa_cce,setup_slack_ns,0.110298
forssa_cce,synth_cells,47086
forssa_cce,timed_endpoints,35584
forssa_cce,wire_length_um,3.96354e+06
forssa_cce_eco-round_1,bench_beamlet_pixels_per_kcycle,1000
forssa_cce_eco-round_1,bench_row_latency_cycles,16
forssa_cce_eco-round_1,cell_area_um2,995569
forssa_cce_eco-round_1,cells_touched,30
forssa_cce_eco-round_1,core_area_um2,5.53247e+06
forssa_cce_eco-round_1,die_area_um2,5.73548e+06
forssa_cce_eco-round_1,excepted_endpoints,1395
forssa_cce_eco-round_1,exceptions,14
forssa_cce_eco-round_1,hold_slack_ns,0.018413
forssa_cce_eco-round_1,max_delays_ns,47
forssa_cce_eco-round_1,period_ns,7
forssa_cce_eco-round_1,power_mw,59.8312
forssa_cce_eco-round_1,setup_slack_ns,0.11369
forssa_cce_eco-round_1,synth_cells,47086
forssa_cce_eco-round_1,timed_endpoints,35584
forssa_cce_eco-round_1,wire_length_um,3.96356e+06
forssa_cce_eco-round_2,bench_beamlet_pixels_per_kcycle,1000
forssa_cce_eco-round_2,bench_row_latency_cycles,16
forssa_cce_eco-round_2,cell_area_um2,997165
forssa_cce_eco-round_2,cells_touched,130
forssa_cce_eco-round_2,core_area_um2,5.53247e+06
forssa_cce_eco-round_2,die_area_um2,5.73548e+06
forssa_cce_eco-round_2,excepted_endpoints,1395
forssa_cce_eco-round_2,exceptions,14
forssa_cce_eco-round_2,hold_slack_ns,0.063601
forssa_cce_eco-round_2,max_delays_ns,47
forssa_cce_eco-round_2,period_ns,7
forssa_cce_eco-round_2,power_mw,59.8388
forssa_cce_eco-round_2,setup_slack_ns,0.11369
forssa_cce_eco-round_2,synth_cells,47086
forssa_cce_eco-round_2,timed_endpoints,35584
forssa_cce_eco-round_2,wire_length_um,3.96714e+06
forssa_cce_fix-base,bench_beamlet_pixels_per_kcycle,1000
forssa_cce_fix-base,bench_row_latency_cycles,16
forssa_cce_fix-base,cell_area_um2,995498
forssa_cce_fix-base,core_area_um2,5.53247e+06
forssa_cce_fix-base,die_area_um2,5.73548e+06
forssa_cce_fix-base,excepted_endpoints,1395
forssa_cce_fix-base,exceptions,14
forssa_cce_fix-base,hold_slack_ns,0.018565
forssa_cce_fix-base,max_delays_ns,47.25
forssa_cce_fix-base,period_ns,7.25
forssa_cce_fix-base,power_mw,57.9628
forssa_cce_fix-base,setup_slack_ns,0.110298
forssa_cce_fix-base,synth_cells,47079
forssa_cce_fix-base,timed_endpoints,35584
forssa_cce_fix-base,wire_length_um,3.97181e+06
forssa_cce_fix-eco,bench_beamlet_pixels_per_kcycle,1000
forssa_cce_fix-eco,bench_row_latency_cycles,16
forssa_cce_fix-eco,cell_area_um2,997165
forssa_cce_fix-eco,core_area_um2,5.53247e+06
forssa_cce_fix-eco,die_area_um2,5.73548e+06
forssa_cce_fix-eco,excepted_endpoints,1395
forssa_cce_fix-eco,exceptions,14
forssa_cce_fix-eco,hold_slack_ns,0.063601
forssa_cce_fix-eco,max_delays_ns,47
forssa_cce_fix-eco,period_ns,7
forssa_cce_fix-eco,power_mw,59.8685
forssa_cce_fix-eco,setup_slack_ns,0.11369
forssa_cce_fix-eco,synth_cells,47079
forssa_cce_fix-eco,timed_endpoints,35584
forssa_cce_fix-eco,wire_length_um,3.9754e+06

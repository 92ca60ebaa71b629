name,figure,value
forssa_cce,bench_beamlet_pixels_per_kcycle,1000
forssa_cce,bench_row_latency_cycles,16
forssa_cce,cell_area_um2,974300
forssa_cce,core_area_um2,5.53247e+06
forssa_cce,die_area_um2,5.73548e+06
forssa_cce,excepted_endpoints,1392
forssa_cce,exceptions,14
forssa_cce,hold_slack_ns,0.048602
forssa_cce,max_delays_ns,47.25
forssa_cce,period_ns,7.25
forssa_cce,power_mw,55.9543
forssa_cce,setup_slack_ns,0.069365
forssa_cce,synth_cells,47086
forssa_cce,timed_endpoints,35581
forssa_cce,wire_length_um,3.93431e+06
forssa_cce_eco,bench_beamlet_pixels_per_kcycle,1000
forssa_cce_eco,bench_row_latency_cycles,16
forssa_cce_eco,cell_area_um2,975490
forssa_cce_eco,cells_touched,107
forssa_cce_eco,core_area_um2,5.53247e+06
forssa_cce_eco,die_area_um2,5.73548e+06
forssa_cce_eco,excepted_endpoints,1392
forssa_cce_eco,exceptions,14
forssa_cce_eco,hold_slack_ns,0.067332
forssa_cce_eco,max_delays_ns,47
forssa_cce_eco,period_ns,7
forssa_cce_eco,power_mw,57.7845
forssa_cce_eco,setup_slack_ns,0.182826
forssa_cce_eco,synth_cells,47086
forssa_cce_eco,timed_endpoints,35581
forssa_cce_eco,wire_length_um,3.93723e+06

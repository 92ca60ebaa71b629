name,figure,value
forssa_cce,bench_beamlet_pixels_per_kcycle,1000
forssa_cce,bench_row_latency_cycles,16
forssa_cce,cell_area_um2,974322
forssa_cce,core_area_um2,5.53247e+06
forssa_cce,die_area_um2,5.73548e+06
forssa_cce,excepted_endpoints,1392
forssa_cce,exceptions,14
forssa_cce,hold_slack_ns,0.045336
forssa_cce,max_delays_ns,47.25
forssa_cce,period_ns,7.25
forssa_cce,power_mw,55.795
forssa_cce,setup_slack_ns,0.126258
forssa_cce,synth_cells,47086
forssa_cce,timed_endpoints,35581
forssa_cce,wire_length_um,3.93866e+06

name,figure,value
sbe,bench_accept_to_bisnp_max,3
sbe,bench_cycles,3018
sbe,bench_lines_per_ns,1
sbe,cell_area_um2,9343.97
sbe,core_area_um2,21144.5
sbe,die_area_um2,22445.3
sbe,excepted_endpoints,5852
sbe,exceptions,11
sbe,hold_slack_ns,0.007969
sbe,max_delays_ns,11
sbe,period_ns,1
sbe,power_mw,97.4397
sbe,setup_slack_ns,0.078464
sbe,synth_cells,54351
sbe,timed_endpoints,45877
sbe,wire_length_um,710300
sbe_eco,bench_accept_to_bisnp_max,3
sbe_eco,bench_cycles,3018
sbe_eco,bench_lines_per_ns,1
sbe_eco,cell_area_um2,9521.59
sbe_eco,core_area_um2,21144.5
sbe_eco,die_area_um2,22445.3
sbe_eco,excepted_endpoints,5852
sbe_eco,exceptions,11
sbe_eco,hold_slack_ns,0.008032
sbe_eco,max_delays_ns,11
sbe_eco,period_ns,1
sbe_eco,power_mw,97.8683
sbe_eco,setup_slack_ns,0.024339
sbe_eco,synth_cells,55387
sbe_eco,timed_endpoints,46009
sbe_eco,wire_length_um,742354

name,figure,value
sbe,bench_accept_to_bisnp_max,3
sbe,bench_cycles,3018
sbe,bench_lines_per_ns,1
sbe,cell_area_um2,9543.25
sbe,core_area_um2,21144.5
sbe,die_area_um2,22445.3
sbe,excepted_endpoints,5852
sbe,exceptions,10
sbe,hold_slack_ns,0.003443
sbe,max_delays_ns,11
sbe,period_ns,1
sbe,power_mw,97.8623
sbe,setup_slack_ns,0.06563
sbe,synth_cells,54351
sbe,timed_endpoints,45877
sbe,wire_length_um,682207

name,figure,value
nhr_part_south,bench_latency_cycles,14
nhr_part_south,bench_lookups_per_pipe_cycle,1
nhr_part_south,cell_area_um2,3523.11
nhr_part_south,core_area_um2,13526.3
nhr_part_south,die_area_um2,13526.3
nhr_part_south,excepted_endpoints,0
nhr_part_south,exceptions,4
nhr_part_south,hold_slack_ns,0.003646
nhr_part_south,period_ns,0.943
nhr_part_south,power_mw,49.5988
nhr_part_south,setup_slack_ns,0.029946
nhr_part_south,synth_cells,15414
nhr_part_south,timed_endpoints,39675
nhr_part_south,wire_length_um,183491
nhr_part_west,bench_latency_cycles,14
nhr_part_west,bench_lookups_per_pipe_cycle,1
nhr_part_west,cell_area_um2,3650.96
nhr_part_west,core_area_um2,13553.7
nhr_part_west,die_area_um2,13553.7
nhr_part_west,excepted_endpoints,0
nhr_part_west,exceptions,4
nhr_part_west,hold_slack_ns,0.009564
nhr_part_west,period_ns,0.943
nhr_part_west,power_mw,50.2351
nhr_part_west,setup_slack_ns,0.014582
nhr_part_west,synth_cells,15414
nhr_part_west,timed_endpoints,39675
nhr_part_west,wire_length_um,197825
nhr_top,bench_latency_cycles,14
nhr_top,bench_lookups_per_pipe_cycle,1
nhr_top,cell_area_um2,2266.93
nhr_top,core_area_um2,302134
nhr_top,die_area_um2,302150
nhr_top,excepted_endpoints,288
nhr_top,exceptions,12
nhr_top,hold_slack_ns,0.005261
nhr_top,max_delays_ns,0.943
nhr_top,period_ns,0.943
nhr_top,power_mw,404.617
nhr_top,setup_slack_ns,0.007621
nhr_top,synth_cells,4160
nhr_top,timed_endpoints,37122
nhr_top,wire_length_um,449648

name,figure,value
nhr_part_south,bench_latency_cycles,14
nhr_part_south,bench_lookups_per_pipe_cycle,1
nhr_part_south,cell_area_um2,3528.36
nhr_part_south,core_area_um2,13526.3
nhr_part_south,die_area_um2,13526.3
nhr_part_south,excepted_endpoints,0
nhr_part_south,exceptions,4
nhr_part_south,hold_slack_ns,0.00821
nhr_part_south,period_ns,0.943
nhr_part_south,power_mw,28.6312
nhr_part_south,setup_slack_ns,0.030449
nhr_part_south,synth_cells,15251
nhr_part_south,timed_endpoints,39324
nhr_part_south,wire_length_um,184363
nhr_part_west,bench_latency_cycles,14
nhr_part_west,bench_lookups_per_pipe_cycle,1
nhr_part_west,cell_area_um2,3563.38
nhr_part_west,core_area_um2,13553.7
nhr_part_west,die_area_um2,13553.7
nhr_part_west,excepted_endpoints,0
nhr_part_west,exceptions,4
nhr_part_west,hold_slack_ns,0.006519
nhr_part_west,period_ns,0.943
nhr_part_west,power_mw,28.9893
nhr_part_west,setup_slack_ns,0.023532
nhr_part_west,synth_cells,15251
nhr_part_west,timed_endpoints,39324
nhr_part_west,wire_length_um,192567
nhr_top,bench_latency_cycles,14
nhr_top,bench_lookups_per_pipe_cycle,1
nhr_top,cell_area_um2,2514.76
nhr_top,core_area_um2,302134
nhr_top,die_area_um2,302150
nhr_top,excepted_endpoints,288
nhr_top,exceptions,12
nhr_top,hold_slack_ns,0.004443
nhr_top,max_delays_ns,0.943
nhr_top,period_ns,0.943
nhr_top,power_mw,237.407
nhr_top,setup_slack_ns,0.061587
nhr_top,synth_cells,4497
nhr_top,timed_endpoints,37554
nhr_top,wire_length_um,446981

name,figure,value
mau_stage,bench_latency_cycles,11
mau_stage,bench_update_vectors_per_cycle,0.9375
mau_stage,bench_vectors_per_cycle,1
mau_stage,bench_workload_end_ns,26076
mau_stage,bench_workload_start_ns,14748
mau_stage,cell_area_um2,6762.42
mau_stage,core_area_um2,32409.7
mau_stage,die_area_um2,33213.7
mau_stage,excepted_endpoints,13536
mau_stage,exceptions,15
mau_stage,hold_slack_ns,0.000579
mau_stage,max_delays_ns,16
mau_stage,multicycles,4
mau_stage,period_ns,1
mau_stage,power_mw,76.1321
mau_stage,setup_slack_ns,0.012241
mau_stage,synth_cells,39114
mau_stage,timed_endpoints,47896
mau_stage,wire_length_um,646021

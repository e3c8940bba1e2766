name,figure,value
mau_stage,bench_latency_cycles,11
mau_stage,bench_update_vectors_per_cycle,0.9375
mau_stage,bench_vectors_per_cycle,1
mau_stage,bench_workload_end_ns,26076
mau_stage,bench_workload_start_ns,14748
mau_stage,cell_area_um2,6985.83
mau_stage,core_area_um2,32586.7
mau_stage,die_area_um2,33392.6
mau_stage,excepted_endpoints,14742
mau_stage,exceptions,14
mau_stage,hold_slack_ns,0.002993
mau_stage,max_delays_ns,16
mau_stage,multicycles,4
mau_stage,period_ns,1
mau_stage,power_mw,76.5295
mau_stage,setup_slack_ns,0.011624
mau_stage,synth_cells,40361
mau_stage,timed_endpoints,55018
mau_stage,wire_length_um,690925
mau_stage-eco,bench_latency_cycles,11
mau_stage-eco,bench_update_vectors_per_cycle,0.9375
mau_stage-eco,bench_vectors_per_cycle,1
mau_stage-eco,bench_workload_end_ns,26076
mau_stage-eco,bench_workload_start_ns,14748
mau_stage-eco,cell_area_um2,7007.96
mau_stage-eco,core_area_um2,32586.7
mau_stage-eco,die_area_um2,33392.6
mau_stage-eco,eco_cells,221
mau_stage-eco,excepted_endpoints,14742
mau_stage-eco,exceptions,14
mau_stage-eco,hold_slack_ns,-0.001653
mau_stage-eco,max_delays_ns,16
mau_stage-eco,multicycles,4
mau_stage-eco,period_ns,1
mau_stage-eco,power_mw,76.5607
mau_stage-eco,setup_slack_ns,0.011891
mau_stage-eco,synth_cells,40519
mau_stage-eco,timed_endpoints,55074
mau_stage-eco,wire_length_um,696007

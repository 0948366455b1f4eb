name,figure,value
pipit,bench_idle_end_ns,66417.2
pipit,bench_idle_start_ns,46417.2
pipit,bench_throughput_msps,200
pipit,bench_workload_end_ns,74145.2
pipit,bench_workload_start_ns,33185.2
pipit,cell_area_um2,671284
pipit,core_area_um2,3.78999e+06
pipit,die_area_um2,7.11289e+06
pipit,excepted_endpoints,23108
pipit,exceptions,45
pipit,hold_slack_ns,0.095288
pipit,max_delays_ns,57.392
pipit,multicycles,3
pipit,period_ns,8.696
pipit,power_mw,121.38
pipit,setup_slack_ns,0.419147
pipit,synth_cells,29439
pipit,timed_endpoints,43075
pipit,wire_length_um,2.80104e+06

name,figure,value
pipit,bench_idle_end_ns,70957.2
pipit,bench_idle_start_ns,50957.2
pipit,bench_min_count_power_end_ns,174685
pipit,bench_min_count_power_start_ns,133325
pipit,bench_sustained_end_ns,170845
pipit,bench_sustained_start_ns,27485.2
pipit,bench_throughput_msps,200
pipit,bench_workload_end_ns,78685.2
pipit,bench_workload_start_ns,37725.2
pipit,cell_area_um2,704192
pipit,core_area_um2,3.78999e+06
pipit,die_area_um2,7.11289e+06
pipit,excepted_endpoints,23560
pipit,exceptions,45
pipit,hold_slack_ns,0.075466
pipit,max_delays_ns,57.392
pipit,multicycles,3
pipit,period_ns,8.696
pipit,power_mw,115.815
pipit,setup_slack_ns,0.437927
pipit,synth_cells,30818
pipit,timed_endpoints,44216
pipit,wire_length_um,3.07576e+06
pipit_eco,bench_idle_end_ns,70957.2
pipit_eco,bench_idle_start_ns,50957.2
pipit_eco,bench_sustained_end_ns,170845
pipit_eco,bench_sustained_start_ns,27485.2
pipit_eco,bench_throughput_msps,200
pipit_eco,bench_workload_end_ns,78685.2
pipit_eco,bench_workload_start_ns,37725.2
pipit_eco,cell_area_um2,667884
pipit_eco,core_area_um2,3.78999e+06
pipit_eco,die_area_um2,7.11289e+06
pipit_eco,excepted_endpoints,22992
pipit_eco,exceptions,45
pipit_eco,hold_slack_ns,0.062637
pipit_eco,max_delays_ns,57.392
pipit_eco,multicycles,3
pipit_eco,period_ns,8.696
pipit_eco,power_mw,115.585
pipit_eco,setup_slack_ns,0.321315
pipit_eco,synth_cells,29963
pipit_eco,timed_endpoints,43221
pipit_eco,wire_length_um,2.92988e+06
pipit_metal,bench_idle_end_ns,70957.2
pipit_metal,bench_idle_start_ns,50957.2
pipit_metal,bench_min_count_power_end_ns,174685
pipit_metal,bench_min_count_power_start_ns,133325
pipit_metal,bench_sustained_end_ns,170845
pipit_metal,bench_sustained_start_ns,27485.2
pipit_metal,bench_throughput_msps,200
pipit_metal,bench_workload_end_ns,78685.2
pipit_metal,bench_workload_start_ns,37725.2
pipit_metal,cell_area_um2,686609
pipit_metal,core_area_um2,3.78999e+06
pipit_metal,die_area_um2,7.11289e+06
pipit_metal,excepted_endpoints,22992
pipit_metal,exceptions,45
pipit_metal,hold_slack_ns,0.062637
pipit_metal,max_delays_ns,57.392
pipit_metal,multicycles,3
pipit_metal,period_ns,8.696
pipit_metal,power_mw,115.591
pipit_metal,setup_slack_ns,0.321136
pipit_metal,synth_cells,29993
pipit_metal,timed_endpoints,43221
pipit_metal,wire_length_um,2.93568e+06
pipit_spares,bench_idle_end_ns,70957.2
pipit_spares,bench_idle_start_ns,50957.2
pipit_spares,bench_sustained_end_ns,170845
pipit_spares,bench_sustained_start_ns,27485.2
pipit_spares,bench_throughput_msps,200
pipit_spares,bench_workload_end_ns,78685.2
pipit_spares,bench_workload_start_ns,37725.2
pipit_spares,cell_area_um2,686609
pipit_spares,core_area_um2,3.78999e+06
pipit_spares,die_area_um2,7.11289e+06
pipit_spares,excepted_endpoints,22992
pipit_spares,exceptions,45
pipit_spares,hold_slack_ns,0.062637
pipit_spares,max_delays_ns,57.392
pipit_spares,multicycles,3
pipit_spares,period_ns,8.696
pipit_spares,power_mw,115.586
pipit_spares,setup_slack_ns,0.321136
pipit_spares,synth_cells,29963
pipit_spares,timed_endpoints,43221
pipit_spares,wire_length_um,2.93517e+06

name,figure,value
humenne_l1d,bench_cycles,10019
humenne_l1d,bench_first_ready_edge,34
humenne_l1d,bench_load_hit_cycles,6
humenne_l1d,bench_loads_per_cycle,8
humenne_l1d,bench_reg_access_cycles,1
humenne_l1d,bench_reg_core_access_cycles,4
humenne_l1d,bench_reg_first_access_cycles,2
humenne_l1d,bench_store_hit_cycles,7
humenne_l1d,bench_workload_end_ns,8760
humenne_l1d,bench_workload_start_ns,3199
humenne_l1d,cell_area_um2,26835.7
humenne_l1d,core_area_um2,54886.1
humenne_l1d,die_area_um2,57153.6
humenne_l1d,excepted_endpoints,744
humenne_l1d,exceptions,8
humenne_l1d,hold_slack_ns,0.005918
humenne_l1d,max_delays_ns,0.9
humenne_l1d,period_ns,0.909
humenne_l1d,power_mw,115.907
humenne_l1d,setup_slack_ns,0.008637
humenne_l1d,synth_cells,119454
humenne_l1d,timed_endpoints,165002
humenne_l1d,wire_length_um,2.02463e+06

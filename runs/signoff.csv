name,figure,value
mcb,bench_cells_per_kcycle,994
mcb,bench_copies_per_kcycle,2902
mcb,bench_first_copy_cycles,9
mcb,bench_pause_stop_cycles,5
mcb,bench_workload_end_ns,11434
mcb,bench_workload_start_ns,2014
mcb,cell_area_um2,12159.9
mcb,core_area_um2,42042.7
mcb,die_area_um2,43972.3
mcb,excepted_endpoints,12915
mcb,exceptions,18
mcb,hold_slack_ns,-0.096233
mcb,max_delays_ns,12.8235
mcb,period_ns,0.94118
mcb,power_mw,120.29
mcb,setup_slack_ns,-0.362553
mcb,synth_cells,74025
mcb,timed_endpoints,46421
mcb,wire_length_um,1.71056e+06

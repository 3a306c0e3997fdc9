name,figure,value
mcb,bench_catch_up_cycles_half0,344
mcb,bench_catch_up_cycles_uniform,332
mcb,bench_catch_up_read_period_x100,400
mcb,bench_cells_per_kcycle,994
mcb,bench_copies_per_kcycle,2902
mcb,bench_fairness_spread_cycles,6
mcb,bench_first_copy_cycles,9
mcb,bench_pause_stop_cycles,5
mcb,bench_workload_end_ns,11434
mcb,bench_workload_start_ns,2014
mcb,cell_area_um2,12517.2
mcb,core_area_um2,42042.7
mcb,die_area_um2,43972.3
mcb,excepted_endpoints,13244
mcb,exceptions,19
mcb,hold_slack_ns,0.005447
mcb,max_delays_ns,12.8235
mcb,period_ns,0.94118
mcb,power_mw,122.752
mcb,setup_slack_ns,0.010599
mcb,synth_cells,76552
mcb,timed_endpoints,47121
mcb,wire_length_um,1.0224e+06

name,figure,value
mcb,bench_catch_up_cycles_half0,316
mcb,bench_catch_up_cycles_uniform,360
mcb,bench_catch_up_read_period_x100,400
mcb,bench_cells_per_kcycle,994
mcb,bench_copies_per_kcycle,2902
mcb,bench_fairness_spread_cycles,6
mcb,bench_first_copy_cycles,9
mcb,bench_headroom_burst_occ_peak,89
mcb,bench_headroom_bus_stall_cycles,5
mcb,bench_headroom_occ_peak,70
mcb,bench_held_overshoot,70
mcb,bench_pause_stop_cycles,5
mcb,bench_workload_end_ns,11434
mcb,bench_workload_start_ns,2014
mcb,cell_area_um2,12388
mcb,core_area_um2,42042.7
mcb,die_area_um2,43972.3
mcb,excepted_endpoints,13245
mcb,exceptions,19
mcb,hold_slack_ns,0.006954
mcb,max_delays_ns,12.8235
mcb,period_ns,0.94118
mcb,power_mw,122.393
mcb,setup_slack_ns,0.003792
mcb,synth_cells,75960
mcb,timed_endpoints,47125
mcb,wire_length_um,1.02077e+06

name,figure,value
akure_mce,bench_ack_from_send_max_cycles,2611
akure_mce,bench_cycles,17855
akure_mce,bench_intake_beats_per_cycle,1
akure_mce,bench_shift_end_ns,3561.73
akure_mce,bench_shift_start_ns,561.732
akure_mce,bench_workload_end_ns,9568.22
akure_mce,bench_workload_start_ns,2596.83
akure_mce,cell_area_um2,17935.4
akure_mce,core_area_um2,56638.3
akure_mce,die_area_um2,58770.3
akure_mce,excepted_endpoints,12821
akure_mce,exceptions,11
akure_mce,hold_slack_ns,0.008762
akure_mce,max_delays_ns,2.302
akure_mce,period_ns,0.851
akure_mce,power_mw,123.729
akure_mce,setup_slack_ns,0.041425
akure_mce,synth_cells,85766
akure_mce,timed_endpoints,60100
akure_mce,wire_length_um,983770
akure_mce_shift,bench_ack_from_send_max_cycles,2611
akure_mce_shift,bench_cycles,17855
akure_mce_shift,bench_intake_beats_per_cycle,1
akure_mce_shift,bench_shift_end_ns,3561.73
akure_mce_shift,bench_shift_start_ns,561.732
akure_mce_shift,bench_workload_end_ns,9568.22
akure_mce_shift,bench_workload_start_ns,2596.83
akure_mce_shift,cell_area_um2,17935.4
akure_mce_shift,core_area_um2,56638.3
akure_mce_shift,die_area_um2,58770.3
akure_mce_shift,hold_slack_ns,0.003875
akure_mce_shift,period_ns,0.851
akure_mce_shift,power_mw,67.0138
akure_mce_shift,setup_slack_ns,0.041425
akure_mce_shift,synth_cells,85766
akure_mce_shift,wire_length_um,983770

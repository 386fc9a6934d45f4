name,figure,value
bolide_vcu,bench_directory_entries,2048
bolide_vcu,bench_directory_share_least,1
bolide_vcu,bench_failure_to_response_cycles,10
bolide_vcu,bench_hp_requests,923
bolide_vcu,bench_hp_responses,507
bolide_vcu,bench_link_messages,923
bolide_vcu,bench_link_share,1
bolide_vcu,bench_macro_accesses_0,923
bolide_vcu,bench_macro_accesses_1,923
bolide_vcu,bench_macro_accesses_2,923
bolide_vcu,bench_macro_accesses_3,923
bolide_vcu,bench_macro_accesses_4,923
bolide_vcu,bench_macro_accesses_5,923
bolide_vcu,bench_macro_accesses_6,923
bolide_vcu,bench_macro_accesses_7,923
bolide_vcu,bench_macro_accesses_8,923
bolide_vcu,bench_macro_accesses_9,923
bolide_vcu,bench_poison_busy_cycles,923
bolide_vcu,bench_poison_busy_share,1
bolide_vcu,bench_sweep_clean_cycles,256
bolide_vcu,bench_sweep_full_cycles,2048
bolide_vcu,bench_tracker_share_least,1
bolide_vcu,bench_workload_cycles,923
bolide_vcu,bench_workload_end_ns,3382.5
bolide_vcu,bench_workload_start_ns,2459.5
bolide_vcu,cell_area_um2,10875.2
bolide_vcu,core_area_um2,30935.4
bolide_vcu,die_area_um2,31703.1
bolide_vcu,die_aspect,1.2
bolide_vcu,excepted_endpoints,732
bolide_vcu,exceptions,13
bolide_vcu,hold_slack_ns,0.007003
bolide_vcu,max_delays_ns,11
bolide_vcu,period_ns,1
bolide_vcu,power_mw,72.2221
bolide_vcu,setup_slack_ns,0.079409
bolide_vcu,sweep_full_cycles_per_entry,1
bolide_vcu,synth_cells,49117
bolide_vcu,timed_endpoints,119576
bolide_vcu,wire_length_um,545121
bolide_vcu-eco,bench_directory_entries,2048
bolide_vcu-eco,bench_directory_share_least,1
bolide_vcu-eco,bench_failure_to_response_cycles,10
bolide_vcu-eco,bench_hp_requests,923
bolide_vcu-eco,bench_hp_responses,507
bolide_vcu-eco,bench_link_messages,923
bolide_vcu-eco,bench_link_share,1
bolide_vcu-eco,bench_macro_accesses_0,923
bolide_vcu-eco,bench_macro_accesses_1,923
bolide_vcu-eco,bench_macro_accesses_2,923
bolide_vcu-eco,bench_macro_accesses_3,923
bolide_vcu-eco,bench_macro_accesses_4,923
bolide_vcu-eco,bench_macro_accesses_5,923
bolide_vcu-eco,bench_macro_accesses_6,923
bolide_vcu-eco,bench_macro_accesses_7,923
bolide_vcu-eco,bench_macro_accesses_8,923
bolide_vcu-eco,bench_macro_accesses_9,923
bolide_vcu-eco,bench_poison_busy_cycles,923
bolide_vcu-eco,bench_poison_busy_share,1
bolide_vcu-eco,bench_sweep_clean_cycles,256
bolide_vcu-eco,bench_sweep_full_cycles,2048
bolide_vcu-eco,bench_tracker_share_least,1
bolide_vcu-eco,bench_workload_cycles,923
bolide_vcu-eco,bench_workload_end_ns,3382.5
bolide_vcu-eco,bench_workload_start_ns,2459.5
bolide_vcu-eco,cell_area_um2,10888.4
bolide_vcu-eco,core_area_um2,30935.4
bolide_vcu-eco,die_area_um2,31703.1
bolide_vcu-eco,die_aspect,1.2
bolide_vcu-eco,excepted_endpoints,732
bolide_vcu-eco,exceptions,13
bolide_vcu-eco,hold_slack_ns,0.006989
bolide_vcu-eco,max_delays_ns,11
bolide_vcu-eco,period_ns,1
bolide_vcu-eco,power_mw,72.225
bolide_vcu-eco,setup_slack_ns,0.079914
bolide_vcu-eco,sweep_full_cycles_per_entry,1
bolide_vcu-eco,synth_cells,50532
bolide_vcu-eco,timed_endpoints,119576
bolide_vcu-eco,wire_length_um,546071
bolide_vcu_1200mhz,bench_directory_entries,2048
bolide_vcu_1200mhz,bench_directory_share_least,1
bolide_vcu_1200mhz,bench_failure_to_response_cycles,10
bolide_vcu_1200mhz,bench_hp_requests,923
bolide_vcu_1200mhz,bench_hp_responses,507
bolide_vcu_1200mhz,bench_link_messages,923
bolide_vcu_1200mhz,bench_link_share,1
bolide_vcu_1200mhz,bench_macro_accesses_0,923
bolide_vcu_1200mhz,bench_macro_accesses_1,923
bolide_vcu_1200mhz,bench_macro_accesses_2,923
bolide_vcu_1200mhz,bench_macro_accesses_3,923
bolide_vcu_1200mhz,bench_macro_accesses_4,923
bolide_vcu_1200mhz,bench_macro_accesses_5,923
bolide_vcu_1200mhz,bench_macro_accesses_6,923
bolide_vcu_1200mhz,bench_macro_accesses_7,923
bolide_vcu_1200mhz,bench_macro_accesses_8,923
bolide_vcu_1200mhz,bench_macro_accesses_9,923
bolide_vcu_1200mhz,bench_poison_busy_cycles,923
bolide_vcu_1200mhz,bench_poison_busy_share,1
bolide_vcu_1200mhz,bench_sweep_clean_cycles,256
bolide_vcu_1200mhz,bench_sweep_full_cycles,2048
bolide_vcu_1200mhz,bench_tracker_share_least,1
bolide_vcu_1200mhz,bench_workload_cycles,923
bolide_vcu_1200mhz,bench_workload_end_ns,2824.29
bolide_vcu_1200mhz,bench_workload_start_ns,2055.43
bolide_vcu_1200mhz,cell_area_um2,10918.2
bolide_vcu_1200mhz,core_area_um2,30935.4
bolide_vcu_1200mhz,die_area_um2,31703.1
bolide_vcu_1200mhz,excepted_endpoints,732
bolide_vcu_1200mhz,exceptions,13
bolide_vcu_1200mhz,hold_slack_ns,0.008184
bolide_vcu_1200mhz,max_delays_ns,10.833
bolide_vcu_1200mhz,period_ns,0.833
bolide_vcu_1200mhz,power_mw,86.4621
bolide_vcu_1200mhz,setup_slack_ns,0.016265
bolide_vcu_1200mhz,sweep_full_cycles_per_entry,1
bolide_vcu_1200mhz,synth_cells,51433
bolide_vcu_1200mhz,timed_endpoints,119796
bolide_vcu_1200mhz,wire_length_um,549195
bolide_vcu_1200mhz-eco,bench_directory_entries,2048
bolide_vcu_1200mhz-eco,bench_directory_share_least,1
bolide_vcu_1200mhz-eco,bench_failure_to_response_cycles,10
bolide_vcu_1200mhz-eco,bench_hp_requests,923
bolide_vcu_1200mhz-eco,bench_hp_responses,507
bolide_vcu_1200mhz-eco,bench_link_messages,923
bolide_vcu_1200mhz-eco,bench_link_share,1
bolide_vcu_1200mhz-eco,bench_macro_accesses_0,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_1,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_2,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_3,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_4,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_5,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_6,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_7,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_8,923
bolide_vcu_1200mhz-eco,bench_macro_accesses_9,923
bolide_vcu_1200mhz-eco,bench_poison_busy_cycles,923
bolide_vcu_1200mhz-eco,bench_poison_busy_share,1
bolide_vcu_1200mhz-eco,bench_sweep_clean_cycles,256
bolide_vcu_1200mhz-eco,bench_sweep_full_cycles,2048
bolide_vcu_1200mhz-eco,bench_tracker_share_least,1
bolide_vcu_1200mhz-eco,bench_workload_cycles,923
bolide_vcu_1200mhz-eco,bench_workload_end_ns,2824.29
bolide_vcu_1200mhz-eco,bench_workload_start_ns,2055.43
bolide_vcu_1200mhz-eco,cell_area_um2,10918.2
bolide_vcu_1200mhz-eco,core_area_um2,30935.4
bolide_vcu_1200mhz-eco,die_area_um2,31703.1
bolide_vcu_1200mhz-eco,excepted_endpoints,732
bolide_vcu_1200mhz-eco,exceptions,13
bolide_vcu_1200mhz-eco,hold_slack_ns,0.008188
bolide_vcu_1200mhz-eco,max_delays_ns,10.833
bolide_vcu_1200mhz-eco,period_ns,0.833
bolide_vcu_1200mhz-eco,power_mw,86.4628
bolide_vcu_1200mhz-eco,setup_slack_ns,0.017032
bolide_vcu_1200mhz-eco,sweep_full_cycles_per_entry,1
bolide_vcu_1200mhz-eco,synth_cells,51846
bolide_vcu_1200mhz-eco,timed_endpoints,119799
bolide_vcu_1200mhz-eco,wire_length_um,549698
bolide_vcu_compact,bench_directory_entries,2048
bolide_vcu_compact,bench_directory_share_least,1
bolide_vcu_compact,bench_failure_to_response_cycles,10
bolide_vcu_compact,bench_hp_requests,923
bolide_vcu_compact,bench_hp_responses,507
bolide_vcu_compact,bench_link_messages,923
bolide_vcu_compact,bench_link_share,1
bolide_vcu_compact,bench_macro_accesses_0,923
bolide_vcu_compact,bench_macro_accesses_1,923
bolide_vcu_compact,bench_macro_accesses_2,923
bolide_vcu_compact,bench_macro_accesses_3,923
bolide_vcu_compact,bench_macro_accesses_4,923
bolide_vcu_compact,bench_macro_accesses_5,923
bolide_vcu_compact,bench_macro_accesses_6,923
bolide_vcu_compact,bench_macro_accesses_7,923
bolide_vcu_compact,bench_macro_accesses_8,923
bolide_vcu_compact,bench_macro_accesses_9,923
bolide_vcu_compact,bench_poison_busy_cycles,923
bolide_vcu_compact,bench_poison_busy_share,1
bolide_vcu_compact,bench_sweep_clean_cycles,256
bolide_vcu_compact,bench_sweep_full_cycles,2048
bolide_vcu_compact,bench_tracker_share_least,1
bolide_vcu_compact,bench_workload_cycles,923
bolide_vcu_compact,bench_workload_end_ns,3382.5
bolide_vcu_compact,bench_workload_start_ns,2459.5
bolide_vcu_compact,cell_area_um2,11053.9
bolide_vcu_compact,core_area_um2,27010.8
bolide_vcu_compact,die_area_um2,27728.4
bolide_vcu_compact,die_aspect,1.2
bolide_vcu_compact,excepted_endpoints,732
bolide_vcu_compact,exceptions,13
bolide_vcu_compact,hold_slack_ns,0.004992
bolide_vcu_compact,max_delays_ns,11
bolide_vcu_compact,period_ns,1
bolide_vcu_compact,power_mw,72.5383
bolide_vcu_compact,setup_slack_ns,0.12308
bolide_vcu_compact,sweep_full_cycles_per_entry,1
bolide_vcu_compact,synth_cells,51535
bolide_vcu_compact,timed_endpoints,120181
bolide_vcu_compact,wire_length_um,571172

name,figure,value
bolide_vcu,bench_directory_entries,2048
bolide_vcu,bench_failure_to_response_cycles,10
bolide_vcu,bench_hp_requests,1675
bolide_vcu,bench_hp_responses,733
bolide_vcu,bench_link_messages,2100
bolide_vcu,bench_macro_accesses_0,1835
bolide_vcu,bench_macro_accesses_1,1858
bolide_vcu,bench_macro_accesses_2,1803
bolide_vcu,bench_macro_accesses_3,1825
bolide_vcu,bench_macro_accesses_4,1838
bolide_vcu,bench_macro_accesses_5,1801
bolide_vcu,bench_macro_accesses_6,1888
bolide_vcu,bench_macro_accesses_7,1819
bolide_vcu,bench_macro_accesses_8,1230
bolide_vcu,bench_macro_accesses_9,1220
bolide_vcu,bench_poison_busy_cycles,2048
bolide_vcu,bench_poison_window_cycles,2087
bolide_vcu,bench_sweep_clean_cycles,256
bolide_vcu,bench_sweep_full_cycles,2048
bolide_vcu,bench_workload_cycles,2100
bolide_vcu,bench_workload_end_ns,6586
bolide_vcu,bench_workload_start_ns,4486
bolide_vcu,cell_area_um2,10843.9
bolide_vcu,core_area_um2,30935.4
bolide_vcu,die_area_um2,31703.1
bolide_vcu,excepted_endpoints,580
bolide_vcu,exceptions,14
bolide_vcu,hold_slack_ns,0.00654
bolide_vcu,max_delays_ns,11
bolide_vcu,period_ns,1
bolide_vcu,power_mw,61.3937
bolide_vcu,setup_slack_ns,0.118593
bolide_vcu,sweep_full_cycles_per_entry,1
bolide_vcu,synth_cells,49117
bolide_vcu,timed_endpoints,102845
bolide_vcu,wire_length_um,533506

name,figure,value
bolide_vcu,bench_directory_entries,2048
bolide_vcu,bench_failure_to_response_cycles,10
bolide_vcu,bench_hp_requests,1670
bolide_vcu,bench_hp_responses,735
bolide_vcu,bench_link_messages,2096
bolide_vcu,bench_macro_accesses_0,1828
bolide_vcu,bench_macro_accesses_1,1887
bolide_vcu,bench_macro_accesses_2,1832
bolide_vcu,bench_macro_accesses_3,1834
bolide_vcu,bench_macro_accesses_4,1850
bolide_vcu,bench_macro_accesses_5,1826
bolide_vcu,bench_macro_accesses_6,1887
bolide_vcu,bench_macro_accesses_7,1814
bolide_vcu,bench_macro_accesses_8,1228
bolide_vcu,bench_macro_accesses_9,1222
bolide_vcu,bench_poison_busy_cycles,2048
bolide_vcu,bench_poison_window_cycles,2083
bolide_vcu,bench_sweep_clean_cycles,256
bolide_vcu,bench_sweep_full_cycles,2048
bolide_vcu,bench_workload_cycles,2096
bolide_vcu,bench_workload_end_ns,6582
bolide_vcu,bench_workload_start_ns,4486
bolide_vcu,cell_area_um2,11002.4
bolide_vcu,core_area_um2,30520.6
bolide_vcu,die_area_um2,31283.2
bolide_vcu,excepted_endpoints,580
bolide_vcu,exceptions,14
bolide_vcu,hold_slack_ns,0.005444
bolide_vcu,max_delays_ns,11
bolide_vcu,period_ns,1
bolide_vcu,power_mw,61.0756
bolide_vcu,setup_slack_ns,0.106697
bolide_vcu,sweep_full_cycles_per_entry,1
bolide_vcu,synth_cells,47201
bolide_vcu,timed_endpoints,99698
bolide_vcu,wire_length_um,529287

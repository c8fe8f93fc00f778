name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100925
odu_cae,bench_event_wait_cycles,623
odu_cae,bench_queue_free_min,43
odu_cae,bench_sweep_cycles,756
odu_cae,bench_workload_end_ns,108043
odu_cae,bench_workload_start_ns,98704
odu_cae,cell_area_um2,8335.04
odu_cae,core_area_um2,24032.5
odu_cae,die_area_um2,24748.7
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5588
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.008899
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,power_mw,53.4103
odu_cae,setup_slack_ns,0.031919
odu_cae,synth_cells,41918
odu_cae,timed_endpoints,49096
odu_cae,wire_length_um,481825
odu_cae_eco,bench_backward_latency_cycles,5
odu_cae_eco,bench_cycles,100925
odu_cae_eco,bench_event_wait_cycles,623
odu_cae_eco,bench_queue_free_min,43
odu_cae_eco,bench_sweep_cycles,756
odu_cae_eco,bench_workload_end_ns,108043
odu_cae_eco,bench_workload_start_ns,98704
odu_cae_eco,cell_area_um2,8335.82
odu_cae_eco,core_area_um2,24032.5
odu_cae_eco,die_area_um2,24748.7
odu_cae_eco,die_aspect,2
odu_cae_eco,excepted_endpoints,5588
odu_cae_eco,exceptions,12
odu_cae_eco,hold_slack_ns,0.009486
odu_cae_eco,max_delays_ns,16.14
odu_cae_eco,period_ns,1.14
odu_cae_eco,power_mw,53.4093
odu_cae_eco,setup_slack_ns,0.01886
odu_cae_eco,synth_cells,41918
odu_cae_eco,timed_endpoints,49096
odu_cae_eco,wire_length_um,481862
odu_cae_metal,bench_backward_latency_cycles,5
odu_cae_metal,bench_cycles,101009
odu_cae_metal,bench_event_wait_cycles,613
odu_cae_metal,bench_list_peak_words,56
odu_cae_metal,bench_queue_free_min,43
odu_cae_metal,bench_sweep_cycles,756
odu_cae_metal,bench_workload_end_ns,108043
odu_cae_metal,bench_workload_start_ns,98704
odu_cae_metal,cell_area_um2,8335.82
odu_cae_metal,core_area_um2,24032.5
odu_cae_metal,die_area_um2,24748.7
odu_cae_metal,die_aspect,2
odu_cae_metal,excepted_endpoints,5606
odu_cae_metal,exceptions,12
odu_cae_metal,hold_slack_ns,0.00948
odu_cae_metal,max_delays_ns,16.14
odu_cae_metal,period_ns,1.14
odu_cae_metal,power_mw,53.4137
odu_cae_metal,setup_slack_ns,0.018815
odu_cae_metal,synth_cells,42203
odu_cae_metal,timed_endpoints,49128
odu_cae_metal,wire_length_um,487965
odu_cae_wide,bench_backward_latency_cycles,5
odu_cae_wide,bench_cycles,101009
odu_cae_wide,bench_event_wait_cycles,613
odu_cae_wide,bench_list_peak_words,56
odu_cae_wide,bench_queue_free_min,43
odu_cae_wide,bench_sweep_cycles,756
odu_cae_wide,bench_workload_end_ns,108043
odu_cae_wide,bench_workload_start_ns,98704
odu_cae_wide,cell_area_um2,8178.14
odu_cae_wide,core_area_um2,23678.6
odu_cae_wide,die_area_um2,24389.6
odu_cae_wide,die_aspect,0.5
odu_cae_wide,excepted_endpoints,5624
odu_cae_wide,exceptions,12
odu_cae_wide,hold_slack_ns,0.008665
odu_cae_wide,logic_power_mw,8.36981
odu_cae_wide,max_delays_ns,16.14
odu_cae_wide,period_ns,1.14
odu_cae_wide,power_mw,27.7897
odu_cae_wide,setup_slack_ns,0.043718
odu_cae_wide,synth_cells,40076
odu_cae_wide,timed_endpoints,49940
odu_cae_wide,wire_length_um,541529
odu_cae_wide_metal,bench_backward_latency_cycles,5
odu_cae_wide_metal,bench_cycles,101009
odu_cae_wide_metal,bench_event_wait_cycles,613
odu_cae_wide_metal,bench_list_peak_words,56
odu_cae_wide_metal,bench_queue_free_min,43
odu_cae_wide_metal,bench_sweep_cycles,756
odu_cae_wide_metal,bench_workload_end_ns,108043
odu_cae_wide_metal,bench_workload_start_ns,98704
odu_cae_wide_metal,cell_area_um2,8256.39
odu_cae_wide_metal,core_area_um2,23678.6
odu_cae_wide_metal,die_area_um2,24389.6
odu_cae_wide_metal,die_aspect,0.5
odu_cae_wide_metal,excepted_endpoints,5624
odu_cae_wide_metal,exceptions,12
odu_cae_wide_metal,hold_slack_ns,0.009622
odu_cae_wide_metal,logic_power_mw,8.43461
odu_cae_wide_metal,max_delays_ns,16.14
odu_cae_wide_metal,period_ns,1.14
odu_cae_wide_metal,power_mw,27.8545
odu_cae_wide_metal,setup_slack_ns,0.044099
odu_cae_wide_metal,synth_cells,40180
odu_cae_wide_metal,timed_endpoints,49952
odu_cae_wide_metal,wire_length_um,532096

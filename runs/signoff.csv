name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100925
odu_cae,bench_event_wait_cycles,623
odu_cae,bench_queue_free_min,43
odu_cae,bench_sweep_cycles,756
odu_cae,bench_workload_end_ns,108043
odu_cae,bench_workload_start_ns,98704
odu_cae,cell_area_um2,8317.37
odu_cae,core_area_um2,24032.5
odu_cae,die_area_um2,24748.7
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5600
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.008579
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,power_mw,53.5307
odu_cae,setup_slack_ns,0.044227
odu_cae,synth_cells,41786
odu_cae,timed_endpoints,49120
odu_cae,wire_length_um,496498
odu_cae_eco,bench_backward_latency_cycles,5
odu_cae_eco,bench_cycles,100925
odu_cae_eco,bench_event_wait_cycles,623
odu_cae_eco,bench_queue_free_min,43
odu_cae_eco,bench_sweep_cycles,756
odu_cae_eco,bench_workload_end_ns,108043
odu_cae_eco,bench_workload_start_ns,98704
odu_cae_eco,cell_area_um2,8318.33
odu_cae_eco,core_area_um2,24032.5
odu_cae_eco,die_area_um2,24748.7
odu_cae_eco,die_aspect,2
odu_cae_eco,excepted_endpoints,5600
odu_cae_eco,exceptions,12
odu_cae_eco,hold_slack_ns,0.009114
odu_cae_eco,max_delays_ns,16.14
odu_cae_eco,period_ns,1.14
odu_cae_eco,power_mw,53.5603
odu_cae_eco,setup_slack_ns,0.030132
odu_cae_eco,synth_cells,41786
odu_cae_eco,timed_endpoints,49120
odu_cae_eco,wire_length_um,496521
odu_cae_metal,bench_backward_latency_cycles,5
odu_cae_metal,bench_cycles,101009
odu_cae_metal,bench_event_wait_cycles,613
odu_cae_metal,bench_list_peak_words,56
odu_cae_metal,bench_queue_free_min,43
odu_cae_metal,bench_sweep_cycles,756
odu_cae_metal,bench_workload_end_ns,108043
odu_cae_metal,bench_workload_start_ns,98704
odu_cae_metal,cell_area_um2,8318.33
odu_cae_metal,core_area_um2,24032.5
odu_cae_metal,die_area_um2,24748.7
odu_cae_metal,die_aspect,2
odu_cae_metal,excepted_endpoints,5618
odu_cae_metal,exceptions,12
odu_cae_metal,hold_slack_ns,0.009055
odu_cae_metal,max_delays_ns,16.14
odu_cae_metal,period_ns,1.14
odu_cae_metal,power_mw,53.565
odu_cae_metal,setup_slack_ns,0.030195
odu_cae_metal,synth_cells,41890
odu_cae_metal,timed_endpoints,49152
odu_cae_metal,wire_length_um,502535
odu_cae_wide,bench_backward_latency_cycles,5
odu_cae_wide,bench_cycles,101009
odu_cae_wide,bench_event_wait_cycles,613
odu_cae_wide,bench_list_peak_words,56
odu_cae_wide,bench_queue_free_min,43
odu_cae_wide,bench_sweep_cycles,756
odu_cae_wide,bench_workload_end_ns,108043
odu_cae_wide,bench_workload_start_ns,98704
odu_cae_wide,cell_area_um2,8254.53
odu_cae_wide,core_area_um2,23678.6
odu_cae_wide,die_area_um2,24389.6
odu_cae_wide,die_aspect,0.5
odu_cae_wide,excepted_endpoints,5636
odu_cae_wide,exceptions,12
odu_cae_wide,hold_slack_ns,0.009487
odu_cae_wide,logic_power_mw,8.50224
odu_cae_wide,max_delays_ns,16.14
odu_cae_wide,period_ns,1.14
odu_cae_wide,power_mw,27.9221
odu_cae_wide,setup_slack_ns,0.031569
odu_cae_wide,synth_cells,39859
odu_cae_wide,timed_endpoints,49964
odu_cae_wide,wire_length_um,545667
odu_cae_wide_metal,bench_backward_latency_cycles,5
odu_cae_wide_metal,bench_cycles,101009
odu_cae_wide_metal,bench_event_wait_cycles,613
odu_cae_wide_metal,bench_list_peak_words,56
odu_cae_wide_metal,bench_queue_free_min,43
odu_cae_wide_metal,bench_sweep_cycles,756
odu_cae_wide_metal,bench_workload_end_ns,108043
odu_cae_wide_metal,bench_workload_start_ns,98704
odu_cae_wide_metal,cell_area_um2,8365.26
odu_cae_wide_metal,core_area_um2,23678.6
odu_cae_wide_metal,die_area_um2,24389.6
odu_cae_wide_metal,die_aspect,0.5
odu_cae_wide_metal,excepted_endpoints,5636
odu_cae_wide_metal,exceptions,12
odu_cae_wide_metal,hold_slack_ns,0.009859
odu_cae_wide_metal,logic_power_mw,8.51173
odu_cae_wide_metal,max_delays_ns,16.14
odu_cae_wide_metal,period_ns,1.14
odu_cae_wide_metal,power_mw,27.9316
odu_cae_wide_metal,setup_slack_ns,0.056555
odu_cae_wide_metal,synth_cells,40336
odu_cae_wide_metal,timed_endpoints,49976
odu_cae_wide_metal,wire_length_um,540930

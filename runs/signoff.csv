name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100925
odu_cae,bench_event_wait_cycles,623
odu_cae,bench_queue_free_min,43
odu_cae,bench_sweep_cycles,756
odu_cae,bench_workload_end_ns,108043
odu_cae,bench_workload_start_ns,98704
odu_cae,cell_area_um2,8427.43
odu_cae,core_area_um2,24032.5
odu_cae,die_area_um2,24748.7
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5614
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.008763
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,power_mw,53.5583
odu_cae,setup_slack_ns,0.042991
odu_cae,synth_cells,42425
odu_cae,timed_endpoints,49148
odu_cae,wire_length_um,492515
odu_cae_eco,bench_backward_latency_cycles,5
odu_cae_eco,bench_cycles,100925
odu_cae_eco,bench_event_wait_cycles,623
odu_cae_eco,bench_queue_free_min,43
odu_cae_eco,bench_sweep_cycles,756
odu_cae_eco,bench_workload_end_ns,108043
odu_cae_eco,bench_workload_start_ns,98704
odu_cae_eco,cell_area_um2,8428.3
odu_cae_eco,core_area_um2,24032.5
odu_cae_eco,die_area_um2,24748.7
odu_cae_eco,die_aspect,2
odu_cae_eco,excepted_endpoints,5614
odu_cae_eco,exceptions,12
odu_cae_eco,hold_slack_ns,0.008896
odu_cae_eco,max_delays_ns,16.14
odu_cae_eco,period_ns,1.14
odu_cae_eco,power_mw,53.5363
odu_cae_eco,setup_slack_ns,0.018677
odu_cae_eco,synth_cells,42425
odu_cae_eco,timed_endpoints,49148
odu_cae_eco,wire_length_um,492529
odu_cae_metal,bench_backward_latency_cycles,5
odu_cae_metal,bench_cycles,101009
odu_cae_metal,bench_event_wait_cycles,613
odu_cae_metal,bench_list_peak_words,56
odu_cae_metal,bench_queue_free_min,43
odu_cae_metal,bench_sweep_cycles,756
odu_cae_metal,bench_workload_end_ns,108043
odu_cae_metal,bench_workload_start_ns,98704
odu_cae_metal,cell_area_um2,8428.3
odu_cae_metal,core_area_um2,24032.5
odu_cae_metal,die_area_um2,24748.7
odu_cae_metal,die_aspect,2
odu_cae_metal,excepted_endpoints,5632
odu_cae_metal,exceptions,12
odu_cae_metal,hold_slack_ns,0.008896
odu_cae_metal,max_delays_ns,16.14
odu_cae_metal,period_ns,1.14
odu_cae_metal,power_mw,53.5393
odu_cae_metal,setup_slack_ns,0.018284
odu_cae_metal,synth_cells,42188
odu_cae_metal,timed_endpoints,49180
odu_cae_metal,wire_length_um,496010
odu_cae_wide,bench_backward_latency_cycles,5
odu_cae_wide,bench_cycles,101009
odu_cae_wide,bench_event_wait_cycles,613
odu_cae_wide,bench_list_peak_words,56
odu_cae_wide,bench_queue_free_min,43
odu_cae_wide,bench_sweep_cycles,756
odu_cae_wide,bench_workload_end_ns,108043
odu_cae_wide,bench_workload_start_ns,98704
odu_cae_wide,cell_area_um2,8280.54
odu_cae_wide,core_area_um2,23678.6
odu_cae_wide,die_area_um2,24389.6
odu_cae_wide,die_aspect,0.5
odu_cae_wide,excepted_endpoints,5650
odu_cae_wide,exceptions,12
odu_cae_wide,hold_slack_ns,0.008302
odu_cae_wide,logic_power_mw,8.4371
odu_cae_wide,max_delays_ns,16.14
odu_cae_wide,period_ns,1.14
odu_cae_wide,power_mw,27.857
odu_cae_wide,setup_slack_ns,0.030426
odu_cae_wide,synth_cells,40306
odu_cae_wide,timed_endpoints,49992
odu_cae_wide,wire_length_um,531880
odu_cae_wide_metal,bench_backward_latency_cycles,5
odu_cae_wide_metal,bench_cycles,101009
odu_cae_wide_metal,bench_event_wait_cycles,613
odu_cae_wide_metal,bench_list_peak_words,56
odu_cae_wide_metal,bench_queue_free_min,43
odu_cae_wide_metal,bench_sweep_cycles,756
odu_cae_wide_metal,bench_workload_end_ns,108043
odu_cae_wide_metal,bench_workload_start_ns,98704
odu_cae_wide_metal,cell_area_um2,8233.21
odu_cae_wide_metal,core_area_um2,23678.6
odu_cae_wide_metal,die_area_um2,24389.6
odu_cae_wide_metal,die_aspect,0.5
odu_cae_wide_metal,excepted_endpoints,5650
odu_cae_wide_metal,exceptions,12
odu_cae_wide_metal,hold_slack_ns,0.00943
odu_cae_wide_metal,logic_power_mw,8.47335
odu_cae_wide_metal,max_delays_ns,16.14
odu_cae_wide_metal,period_ns,1.14
odu_cae_wide_metal,power_mw,27.8933
odu_cae_wide_metal,setup_slack_ns,0.047397
odu_cae_wide_metal,synth_cells,40379
odu_cae_wide_metal,timed_endpoints,50004
odu_cae_wide_metal,wire_length_um,522230

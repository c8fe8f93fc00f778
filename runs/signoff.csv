name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100925
odu_cae,bench_event_wait_cycles,623
odu_cae,bench_queue_free_min,43
odu_cae,bench_sweep_cycles,756
odu_cae,bench_workload_end_ns,108043
odu_cae,bench_workload_start_ns,98704
odu_cae,cell_area_um2,8285.96
odu_cae,core_area_um2,24032.5
odu_cae,die_area_um2,24748.7
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5556
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.009267
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,power_mw,53.0403
odu_cae,setup_slack_ns,0.039385
odu_cae,synth_cells,43060
odu_cae,timed_endpoints,48826
odu_cae,wire_length_um,487658
odu_cae_eco,bench_backward_latency_cycles,5
odu_cae_eco,bench_cycles,100925
odu_cae_eco,bench_event_wait_cycles,623
odu_cae_eco,bench_queue_free_min,43
odu_cae_eco,bench_sweep_cycles,756
odu_cae_eco,bench_workload_end_ns,108043
odu_cae_eco,bench_workload_start_ns,98704
odu_cae_eco,cell_area_um2,8286.37
odu_cae_eco,core_area_um2,24032.5
odu_cae_eco,die_area_um2,24748.7
odu_cae_eco,die_aspect,2
odu_cae_eco,excepted_endpoints,5556
odu_cae_eco,exceptions,12
odu_cae_eco,hold_slack_ns,0.008446
odu_cae_eco,max_delays_ns,16.14
odu_cae_eco,period_ns,1.14
odu_cae_eco,power_mw,53.09
odu_cae_eco,setup_slack_ns,0.011639
odu_cae_eco,synth_cells,43060
odu_cae_eco,timed_endpoints,48826
odu_cae_eco,wire_length_um,487653

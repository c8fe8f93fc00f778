name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100614
odu_cae,bench_sweep_cycles,758
odu_cae,bench_workload_end_ns,107687
odu_cae,bench_workload_start_ns,98348
odu_cae,cell_area_um2,8277.62
odu_cae,core_area_um2,24032.5
odu_cae,die_area_um2,24748.7
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5292
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.001554
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,power_mw,52.4867
odu_cae,setup_slack_ns,0.044117
odu_cae,synth_cells,41108
odu_cae,timed_endpoints,49844
odu_cae,wire_length_um,516153
odu_cae_eco,bench_backward_latency_cycles,5
odu_cae_eco,bench_cycles,100614
odu_cae_eco,bench_sweep_cycles,758
odu_cae_eco,bench_workload_end_ns,107687
odu_cae_eco,bench_workload_start_ns,98348
odu_cae_eco,cell_area_um2,8288.66
odu_cae_eco,core_area_um2,24032.5
odu_cae_eco,die_area_um2,24748.7
odu_cae_eco,die_aspect,2
odu_cae_eco,excepted_endpoints,5292
odu_cae_eco,exceptions,12
odu_cae_eco,hold_slack_ns,0.01021
odu_cae_eco,max_delays_ns,16.14
odu_cae_eco,period_ns,1.14
odu_cae_eco,power_mw,52.5202
odu_cae_eco,setup_slack_ns,0.017196
odu_cae_eco,synth_cells,41108
odu_cae_eco,timed_endpoints,49844
odu_cae_eco,wire_length_um,516282

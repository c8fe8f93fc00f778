name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100531
odu_cae,bench_sweep_cycles,725
odu_cae,bench_workload_end_ns,107687
odu_cae,bench_workload_start_ns,98348
odu_cae,cell_area_um2,7575.52
odu_cae,core_area_um2,22062
odu_cae,die_area_um2,22748.4
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5000
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.008043
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,setup_slack_ns,0.097835
odu_cae,synth_cells,35614
odu_cae,timed_endpoints,44164
odu_cae,wire_length_um,447014

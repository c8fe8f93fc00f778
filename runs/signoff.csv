name,figure,value
odu_cae,bench_backward_latency_cycles,5
odu_cae,bench_cycles,100531
odu_cae,bench_sweep_cycles,725
odu_cae,bench_workload_end_ns,107687
odu_cae,bench_workload_start_ns,98348
odu_cae,cell_area_um2,8926.72
odu_cae,core_area_um2,24032.5
odu_cae,die_area_um2,24748.7
odu_cae,die_aspect,2
odu_cae,excepted_endpoints,5036
odu_cae,exceptions,12
odu_cae,hold_slack_ns,0.005539
odu_cae,max_delays_ns,16.14
odu_cae,period_ns,1.14
odu_cae,power_mw,51.9805
odu_cae,setup_slack_ns,0.078048
odu_cae,synth_cells,39378
odu_cae,timed_endpoints,52856
odu_cae,wire_length_um,513242

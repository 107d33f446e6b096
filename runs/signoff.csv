name,figure,value
mannar_hrw,bench_cycles,5919
mannar_hrw,bench_idle_end_ns,5897.48
mannar_hrw,bench_idle_start_ns,4077.48
mannar_hrw,bench_latency_cycles,14
mannar_hrw,bench_throughput_pct,100
mannar_hrw,bench_workload_end_ns,5198.38
mannar_hrw,bench_workload_start_ns,4088.18
mannar_hrw,cell_area_um2,7255.62
mannar_hrw,core_area_um2,20059.1
mannar_hrw,die_area_um2,20691.8
mannar_hrw,excepted_endpoints,0
mannar_hrw,exceptions,2
mannar_hrw,hold_slack_ns,0.008622
mannar_hrw,period_ns,0.909
mannar_hrw,power_mw,27.1987
mannar_hrw,setup_slack_ns,0.03375
mannar_hrw,synth_cells,32501
mannar_hrw,timed_endpoints,51948
mannar_hrw,wire_length_um,335321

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
mannar_hrw_eco1,bench_cycles,5919
mannar_hrw_eco1,bench_idle_end_ns,5897.48
mannar_hrw_eco1,bench_idle_start_ns,4077.48
mannar_hrw_eco1,bench_latency_cycles,14
mannar_hrw_eco1,bench_throughput_pct,100
mannar_hrw_eco1,bench_workload_end_ns,5198.38
mannar_hrw_eco1,bench_workload_start_ns,4088.18
mannar_hrw_eco1,cell_area_um2,6275.16
mannar_hrw_eco1,core_area_um2,18408.5
mannar_hrw_eco1,die_area_um2,19014.8
mannar_hrw_eco1,excepted_endpoints,0
mannar_hrw_eco1,exceptions,2
mannar_hrw_eco1,hold_slack_ns,0.006992
mannar_hrw_eco1,period_ns,0.909
mannar_hrw_eco1,power_mw,26.9008
mannar_hrw_eco1,setup_slack_ns,0.016842
mannar_hrw_eco1,synth_cells,29706
mannar_hrw_eco1,timed_endpoints,43756
mannar_hrw_eco1,wire_length_um,296388

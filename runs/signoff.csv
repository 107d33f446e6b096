name,figure,value
mannar_hrw,bench_cycles,5919
mannar_hrw,bench_idle_end_ns,5897.48
mannar_hrw,bench_idle_start_ns,4077.48
mannar_hrw,bench_latency_cycles,14
mannar_hrw,bench_throughput_pct,100
mannar_hrw,bench_workload_end_ns,5198.38
mannar_hrw,bench_workload_start_ns,4088.18
mannar_hrw,cell_area_um2,7045.46
mannar_hrw,core_area_um2,20059.1
mannar_hrw,die_area_um2,20691.8
mannar_hrw,excepted_endpoints,0
mannar_hrw,exceptions,2
mannar_hrw,hold_slack_ns,0.005325
mannar_hrw,period_ns,0.909
mannar_hrw,power_mw,51.965
mannar_hrw,setup_slack_ns,0.117698
mannar_hrw,synth_cells,32327
mannar_hrw,timed_endpoints,51952
mannar_hrw,wire_length_um,341588
mannar_hrw_1200,bench_cycles,5919
mannar_hrw_1200,bench_idle_end_ns,5404.94
mannar_hrw_1200,bench_idle_start_ns,3736.95
mannar_hrw_1200,bench_latency_cycles,14
mannar_hrw_1200,bench_throughput_pct,100
mannar_hrw_1200,bench_workload_end_ns,4764.23
mannar_hrw_1200,bench_workload_start_ns,3746.74
mannar_hrw_1200,cell_area_um2,7045.46
mannar_hrw_1200,core_area_um2,20059.1
mannar_hrw_1200,die_area_um2,20691.8
mannar_hrw_1200,excepted_endpoints,0
mannar_hrw_1200,exceptions,2
mannar_hrw_1200,hold_slack_ns,0.005325
mannar_hrw_1200,period_ns,0.833
mannar_hrw_1200,power_mw,56.7597
mannar_hrw_1200,setup_slack_ns,0.041698
mannar_hrw_1200,synth_cells,32327
mannar_hrw_1200,timed_endpoints,51952
mannar_hrw_1200,wire_length_um,341588
mannar_hrw_1200_eco2,bench_cycles,5919
mannar_hrw_1200_eco2,bench_idle_end_ns,5404.94
mannar_hrw_1200_eco2,bench_idle_start_ns,3736.95
mannar_hrw_1200_eco2,bench_latency_cycles,14
mannar_hrw_1200_eco2,bench_throughput_pct,100
mannar_hrw_1200_eco2,bench_workload_end_ns,4764.23
mannar_hrw_1200_eco2,bench_workload_start_ns,3746.74
mannar_hrw_1200_eco2,cell_area_um2,7158.77
mannar_hrw_1200_eco2,core_area_um2,20059.1
mannar_hrw_1200_eco2,die_area_um2,20691.8
mannar_hrw_1200_eco2,excepted_endpoints,0
mannar_hrw_1200_eco2,exceptions,2
mannar_hrw_1200_eco2,hold_slack_ns,0.004376
mannar_hrw_1200_eco2,period_ns,0.833
mannar_hrw_1200_eco2,power_mw,57.2577
mannar_hrw_1200_eco2,setup_slack_ns,0.015348
mannar_hrw_1200_eco2,synth_cells,32376
mannar_hrw_1200_eco2,timed_endpoints,51952
mannar_hrw_1200_eco2,wire_length_um,333976
mannar_hrw_1200_m128,bench_cycles,5919
mannar_hrw_1200_m128,bench_idle_end_ns,5404.94
mannar_hrw_1200_m128,bench_idle_start_ns,3736.95
mannar_hrw_1200_m128,bench_latency_cycles,14
mannar_hrw_1200_m128,bench_throughput_pct,100
mannar_hrw_1200_m128,bench_workload_end_ns,4764.23
mannar_hrw_1200_m128,bench_workload_start_ns,3746.74
mannar_hrw_1200_m128,cell_area_um2,7188.16
mannar_hrw_1200_m128,core_area_um2,20059.1
mannar_hrw_1200_m128,die_area_um2,20691.8
mannar_hrw_1200_m128,excepted_endpoints,0
mannar_hrw_1200_m128,exceptions,2
mannar_hrw_1200_m128,hold_slack_ns,0.002247
mannar_hrw_1200_m128,period_ns,0.833
mannar_hrw_1200_m128,power_mw,62.919
mannar_hrw_1200_m128,setup_slack_ns,0.046517
mannar_hrw_1200_m128,synth_cells,32503
mannar_hrw_1200_m128,timed_endpoints,52544
mannar_hrw_1200_m128,wire_length_um,358270
mannar_hrw_eco2,bench_cycles,5919
mannar_hrw_eco2,bench_idle_end_ns,5897.48
mannar_hrw_eco2,bench_idle_start_ns,4077.48
mannar_hrw_eco2,bench_latency_cycles,14
mannar_hrw_eco2,bench_throughput_pct,100
mannar_hrw_eco2,bench_workload_end_ns,5198.38
mannar_hrw_eco2,bench_workload_start_ns,4088.18
mannar_hrw_eco2,cell_area_um2,7158.77
mannar_hrw_eco2,core_area_um2,20059.1
mannar_hrw_eco2,die_area_um2,20691.8
mannar_hrw_eco2,excepted_endpoints,0
mannar_hrw_eco2,exceptions,2
mannar_hrw_eco2,hold_slack_ns,0.004376
mannar_hrw_eco2,period_ns,0.909
mannar_hrw_eco2,power_mw,52.4226
mannar_hrw_eco2,setup_slack_ns,0.091348
mannar_hrw_eco2,synth_cells,32376
mannar_hrw_eco2,timed_endpoints,51952
mannar_hrw_eco2,wire_length_um,333976
mannar_hrw_m128,bench_cycles,5919
mannar_hrw_m128,bench_idle_end_ns,5897.48
mannar_hrw_m128,bench_idle_start_ns,4077.48
mannar_hrw_m128,bench_latency_cycles,14
mannar_hrw_m128,bench_throughput_pct,100
mannar_hrw_m128,bench_workload_end_ns,5198.38
mannar_hrw_m128,bench_workload_start_ns,4088.18
mannar_hrw_m128,cell_area_um2,7188.16
mannar_hrw_m128,core_area_um2,20059.1
mannar_hrw_m128,die_area_um2,20691.8
mannar_hrw_m128,excepted_endpoints,0
mannar_hrw_m128,exceptions,2
mannar_hrw_m128,hold_slack_ns,0.002247
mannar_hrw_m128,period_ns,0.909
mannar_hrw_m128,power_mw,57.6219
mannar_hrw_m128,setup_slack_ns,0.122517
mannar_hrw_m128,synth_cells,32503
mannar_hrw_m128,timed_endpoints,52544
mannar_hrw_m128,wire_length_um,358270

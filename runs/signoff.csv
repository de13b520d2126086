name,figure,value
stallion_eq,bench_latency_cycles,7
stallion_eq,bench_vectors_per_lane_clock,1
stallion_eq,bench_workload_end_ns,5709.2
stallion_eq,bench_workload_start_ns,2887.1
stallion_eq,cell_area_um2,6613.36
stallion_eq,core_area_um2,19453.5
stallion_eq,die_area_um2,20266.5
stallion_eq,excepted_endpoints,1054
stallion_eq,exceptions,13
stallion_eq,hold_slack_ns,0.008153
stallion_eq,latency_spread_cycles,0
stallion_eq,max_delays_ns,0.941
stallion_eq,period_ns,0.941
stallion_eq,power_mw,69.8249
stallion_eq,setup_slack_ns,0.082427
stallion_eq,synth_cells,42960
stallion_eq,timed_endpoints,25618
stallion_eq,wire_length_um,235255
stallion_eq_1250,bench_latency_cycles,7
stallion_eq_1250,bench_vectors_per_lane_clock,1
stallion_eq_1250,bench_workload_end_ns,5256.1
stallion_eq_1250,bench_workload_start_ns,2856.9
stallion_eq_1250,cell_area_um2,7115.96
stallion_eq_1250,core_area_um2,19453.5
stallion_eq_1250,die_area_um2,20266.5
stallion_eq_1250,excepted_endpoints,1192
stallion_eq_1250,exceptions,18
stallion_eq_1250,hold_slack_ns,0.007118
stallion_eq_1250,latency_spread_cycles,0
stallion_eq_1250,max_delays_ns,1.5
stallion_eq_1250,period_ns,0.8
stallion_eq_1250,power_mw,83.6097
stallion_eq_1250,setup_slack_ns,0.01776
stallion_eq_1250,synth_cells,45811
stallion_eq_1250,timed_endpoints,25644
stallion_eq_1250,wire_length_um,246347
stallion_eq_eco1,bench_latency_cycles,7
stallion_eq_eco1,bench_vectors_per_lane_clock,1
stallion_eq_eco1,bench_workload_end_ns,5709.2
stallion_eq_eco1,bench_workload_start_ns,2887.1
stallion_eq_eco1,cell_area_um2,6615.14
stallion_eq_eco1,core_area_um2,19453.5
stallion_eq_eco1,die_area_um2,20266.5
stallion_eq_eco1,excepted_endpoints,1058
stallion_eq_eco1,exceptions,15
stallion_eq_eco1,hold_slack_ns,0.008153
stallion_eq_eco1,latency_spread_cycles,0
stallion_eq_eco1,max_delays_ns,0.941
stallion_eq_eco1,period_ns,0.941
stallion_eq_eco1,power_mw,69.8268
stallion_eq_eco1,setup_slack_ns,0.082284
stallion_eq_eco1,synth_cells,46751
stallion_eq_eco1,timed_endpoints,25630
stallion_eq_eco1,wire_length_um,235482
stallion_eq_eco2,bench_latency_cycles,7
stallion_eq_eco2,bench_vectors_per_lane_clock,1
stallion_eq_eco2,bench_workload_end_ns,5709.2
stallion_eq_eco2,bench_workload_start_ns,2887.1
stallion_eq_eco2,cell_area_um2,6771.99
stallion_eq_eco2,core_area_um2,19453.5
stallion_eq_eco2,die_area_um2,20266.5
stallion_eq_eco2,excepted_endpoints,1192
stallion_eq_eco2,exceptions,18
stallion_eq_eco2,hold_slack_ns,0.00816
stallion_eq_eco2,latency_spread_cycles,0
stallion_eq_eco2,max_delays_ns,1.782
stallion_eq_eco2,period_ns,0.941
stallion_eq_eco2,power_mw,69.8383
stallion_eq_eco2,setup_slack_ns,0.081668
stallion_eq_eco2,synth_cells,43322
stallion_eq_eco2,timed_endpoints,25642
stallion_eq_eco2,wire_length_um,237576
stallion_eq_spares,bench_latency_cycles,7
stallion_eq_spares,bench_vectors_per_lane_clock,1
stallion_eq_spares,bench_workload_end_ns,5709.2
stallion_eq_spares,bench_workload_start_ns,2887.1
stallion_eq_spares,cell_area_um2,6771.99
stallion_eq_spares,core_area_um2,19453.5
stallion_eq_spares,die_area_um2,20266.5
stallion_eq_spares,excepted_endpoints,1058
stallion_eq_spares,exceptions,15
stallion_eq_spares,hold_slack_ns,0.00816
stallion_eq_spares,latency_spread_cycles,0
stallion_eq_spares,max_delays_ns,0.941
stallion_eq_spares,period_ns,0.941
stallion_eq_spares,power_mw,69.8342
stallion_eq_spares,setup_slack_ns,0.081885
stallion_eq_spares,synth_cells,46751
stallion_eq_spares,timed_endpoints,25630
stallion_eq_spares,wire_length_um,237057

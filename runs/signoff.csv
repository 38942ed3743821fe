name,figure,value
rrq,bench_cycles,6786
rrq,bench_device_hit_latency_cycles,5
rrq,bench_line_request_permille,1000
rrq,bench_return_permille,1000
rrq,bench_round_trip_100_permille,1000
rrq,bench_workload_end_ns,6068
rrq,bench_workload_start_ns,3802
rrq,cell_area_um2,11628.4
rrq,core_area_um2,28419.6
rrq,die_area_um2,29982.6
rrq,excepted_endpoints,1848
rrq,exceptions,15
rrq,hold_slack_ns,0.006832
rrq,max_delays_ns,1.111
rrq,period_ns,1.111
rrq,power_mw,100.141
rrq,setup_slack_ns,0.061759
rrq,synth_cells,66712
rrq,timed_endpoints,73894
rrq,wire_length_um,671466
rrq_1g,bench_cycles,7259
rrq_1g,bench_device_hit_latency_cycles,5
rrq_1g,bench_line_request_permille,1000
rrq_1g,bench_return_permille,1000
rrq_1g,bench_round_trip_100_permille,1000
rrq_1g,bench_workload_end_ns,5642
rrq_1g,bench_workload_start_ns,3602
rrq_1g,cell_area_um2,12109
rrq_1g,core_area_um2,28419.6
rrq_1g,die_area_um2,29982.6
rrq_1g,excepted_endpoints,1988
rrq_1g,exceptions,15
rrq_1g,hold_slack_ns,0.013651
rrq_1g,max_delays_ns,1
rrq_1g,period_ns,1
rrq_1g,power_mw,111.3
rrq_1g,setup_slack_ns,0.058805
rrq_1g,synth_cells,69764
rrq_1g,timed_endpoints,74506
rrq_1g,wire_length_um,694503
rrq_eco,bench_cycles,6786
rrq_eco,bench_device_hit_latency_cycles,5
rrq_eco,bench_line_request_permille,1000
rrq_eco,bench_return_permille,1000
rrq_eco,bench_round_trip_100_permille,1000
rrq_eco,bench_workload_end_ns,6068
rrq_eco,bench_workload_start_ns,3802
rrq_eco,cell_area_um2,12134.9
rrq_eco,core_area_um2,28419.6
rrq_eco,die_area_um2,29982.6
rrq_eco,excepted_endpoints,1848
rrq_eco,exceptions,15
rrq_eco,hold_slack_ns,0.008201
rrq_eco,max_delays_ns,1.111
rrq_eco,period_ns,1.111
rrq_eco,power_mw,100.421
rrq_eco,setup_slack_ns,0.054053
rrq_eco,synth_cells,66712
rrq_eco,timed_endpoints,73894
rrq_eco,wire_length_um,679651
rrq_eco2,bench_cycles,6912
rrq_eco2,bench_device_hit_latency_cycles,5
rrq_eco2,bench_line_request_permille,1000
rrq_eco2,bench_return_permille,1000
rrq_eco2,bench_round_trip_100_permille,1000
rrq_eco2,bench_workload_end_ns,6068
rrq_eco2,bench_workload_start_ns,3802
rrq_eco2,cell_area_um2,12870.9
rrq_eco2,core_area_um2,28419.6
rrq_eco2,die_area_um2,29982.6
rrq_eco2,excepted_endpoints,1976
rrq_eco2,exceptions,15
rrq_eco2,hold_slack_ns,0.008722
rrq_eco2,max_delays_ns,1.111
rrq_eco2,period_ns,1.111
rrq_eco2,power_mw,101.152
rrq_eco2,setup_slack_ns,0.079111
rrq_eco2,synth_cells,69345
rrq_eco2,timed_endpoints,74782
rrq_eco2,wire_length_um,941189
rrq_eco3,bench_cycles,6974
rrq_eco3,bench_device_hit_latency_cycles,5
rrq_eco3,bench_line_request_permille,1000
rrq_eco3,bench_return_permille,1000
rrq_eco3,bench_round_trip_100_permille,1000
rrq_eco3,bench_workload_end_ns,6068
rrq_eco3,bench_workload_start_ns,3802
rrq_eco3,cell_area_um2,12870.9
rrq_eco3,core_area_um2,28419.6
rrq_eco3,die_area_um2,29982.6
rrq_eco3,excepted_endpoints,1988
rrq_eco3,exceptions,15
rrq_eco3,hold_slack_ns,0.009939
rrq_eco3,max_delays_ns,1.111
rrq_eco3,period_ns,1.111
rrq_eco3,power_mw,101.123
rrq_eco3,setup_slack_ns,0.079111
rrq_eco3,synth_cells,69183
rrq_eco3,timed_endpoints,74806
rrq_eco3,wire_length_um,943037

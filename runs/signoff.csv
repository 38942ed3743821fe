name,figure,value
rrq,bench_cycles,6723
rrq,bench_device_hit_latency_cycles,5
rrq,bench_line_request_permille,1000
rrq,bench_return_permille,1000
rrq,bench_round_trip_100_permille,1000
rrq,bench_workload_end_ns,6068
rrq,bench_workload_start_ns,3802
rrq,cell_area_um2,11591.3
rrq,core_area_um2,28419.6
rrq,die_area_um2,29982.6
rrq,excepted_endpoints,1784
rrq,exceptions,15
rrq,hold_slack_ns,0.002427
rrq,max_delays_ns,1.111
rrq,period_ns,1.111
rrq,power_mw,100.356
rrq,setup_slack_ns,0.086911
rrq,synth_cells,65875
rrq,timed_endpoints,73530
rrq,wire_length_um,646998

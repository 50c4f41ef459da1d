name,figure,value
ted,bench_cycles_per_spectrum,16
ted,bench_framing_latency_s0,41
ted,bench_framing_latency_s13,42
ted,bench_framing_latency_s64,41
ted,bench_idle_end_ns,4353.8
ted,bench_idle_start_ns,589.8
ted,bench_lanes,4
ted,bench_latency_cycles,42
ted,bench_ring_max,3
ted,bench_tracking_end_ns,6122.9
ted,bench_tracking_start_ns,341.4
ted,bench_workload_end_ns,1801.8
ted,bench_workload_start_ns,296.2
ted,cell_area_um2,10335
ted,core_area_um2,27170.9
ted,die_area_um2,27898.1
ted,excepted_endpoints,1716
ted,exceptions,12
ted,hold_slack_ns,0.007627
ted,latency_fixed_cycles,26
ted,max_delays_ns,10.941
ted,period_ns,0.941
ted,power_mw,50.9456
ted,setup_slack_ns,0.009113
ted,synth_cells,51484
ted,timed_endpoints,40850
ted,wire_length_um,523746
ted_freeze,bench_cycles_per_spectrum,16
ted_freeze,bench_framing_latency_s0,41
ted_freeze,bench_framing_latency_s13,42
ted_freeze,bench_framing_latency_s64,41
ted_freeze,bench_idle_end_ns,4353.8
ted_freeze,bench_idle_start_ns,589.8
ted_freeze,bench_lanes,4
ted_freeze,bench_latency_cycles,42
ted_freeze,bench_ring_max,3
ted_freeze,bench_tracking_end_ns,6122.9
ted_freeze,bench_tracking_start_ns,341.4
ted_freeze,bench_workload_end_ns,1801.8
ted_freeze,bench_workload_start_ns,296.2
ted_freeze,cell_area_um2,10196.9
ted_freeze,core_area_um2,27170.9
ted_freeze,die_area_um2,27898.1
ted_freeze,excepted_endpoints,1716
ted_freeze,exceptions,12
ted_freeze,hold_slack_ns,0.008079
ted_freeze,latency_fixed_cycles,26
ted_freeze,max_delays_ns,10.941
ted_freeze,period_ns,0.941
ted_freeze,power_mw,50.9137
ted_freeze,setup_slack_ns,0.010427
ted_freeze,synth_cells,51395
ted_freeze,timed_endpoints,40850
ted_freeze,wire_length_um,521068

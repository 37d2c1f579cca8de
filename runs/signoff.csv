name,figure,value
p2p_initiator,bench_completer_latency_cycles,7
p2p_initiator,bench_completion_beat_interval,2
p2p_initiator,bench_cycles,13192
p2p_initiator,bench_mixed_traffic_end_ns,8098.2
p2p_initiator,bench_mixed_traffic_start_ns,916.1
p2p_initiator,bench_sqe_build_interval,1.993
p2p_initiator,cell_area_um2,17402.3
p2p_initiator,core_area_um2,57890.8
p2p_initiator,die_area_um2,59839.1
p2p_initiator,excepted_endpoints,16
p2p_initiator,exceptions,7
p2p_initiator,hold_slack_ns,0.002599
p2p_initiator,max_delays_ns,0.888889
p2p_initiator,period_ns,0.888889
p2p_initiator,power_mw,85.432
p2p_initiator,setup_slack_ns,-0.005284
p2p_initiator,synth_cells,112034
p2p_initiator,timed_endpoints,81731
p2p_initiator,wire_length_um,984437

name,figure,value
cacique_sync-base,bench_atomics_per_cycle,8
cacique_sync-base,bench_payload_latency_cycles,8
cacique_sync-base,bench_payload_writes_per_cycle,2
cacique_sync-base,bench_response_latency_cycles,5
cacique_sync-base,cell_area_um2,7736.02
cacique_sync-base,core_area_um2,22026.9
cacique_sync-base,die_area_um2,23372.9
cacique_sync-base,excepted_endpoints,11508
cacique_sync-base,exceptions,19
cacique_sync-base,hold_slack_ns,0.002187
cacique_sync-base,max_delays_ns,11.25
cacique_sync-base,period_ns,1.25
cacique_sync-base,power_mw,51.3641
cacique_sync-base,setup_slack_ns,0.021137
cacique_sync-base,synth_cells,52360
cacique_sync-base,timed_endpoints,32594
cacique_sync-base,wire_length_um,582553
cacique_sync-final,bench_atomics_per_cycle,8
cacique_sync-final,bench_payload_latency_cycles,8
cacique_sync-final,bench_payload_writes_per_cycle,2
cacique_sync-final,bench_response_latency_cycles,5
cacique_sync-final,cell_area_um2,8610.74
cacique_sync-final,core_area_um2,22026.9
cacique_sync-final,die_area_um2,23372.9
cacique_sync-final,excepted_endpoints,14430
cacique_sync-final,exceptions,19
cacique_sync-final,hold_slack_ns,0.003511
cacique_sync-final,max_delays_ns,11.25
cacique_sync-final,period_ns,1.25
cacique_sync-final,power_mw,52.0834
cacique_sync-final,setup_slack_ns,0.011422
cacique_sync-final,synth_cells,58543
cacique_sync-final,timed_endpoints,34870
cacique_sync-final,wire_length_um,670093

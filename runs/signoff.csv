name,figure,value
rag_guard,bench_latency_max_cycles,16
rag_guard,bench_latency_min_cycles,16
rag_guard,bench_verdict_mpps,175.01
rag_guard,cell_area_um2,1.84298e+06
rag_guard,core_area_um2,4.36889e+06
rag_guard,die_area_um2,4.45897e+06
rag_guard,excepted_endpoints,39174
rag_guard,exceptions,11
rag_guard,hold_slack_ns,0.036644
rag_guard,latency_spread_cycles,0
rag_guard,max_delays_ns,45.714
rag_guard,period_ns,5.714
rag_guard,power_mw,80.16
rag_guard,setup_slack_ns,0.306826
rag_guard,synth_cells,61149
rag_guard,timed_endpoints,91841
rag_guard,wire_length_um,7.60558e+06
rag_guard_eco,bench_latency_max_cycles,16
rag_guard_eco,bench_latency_min_cycles,16
rag_guard_eco,bench_verdict_mpps,155.04
rag_guard_eco,cell_area_um2,1.7148e+06
rag_guard_eco,core_area_um2,4.36889e+06
rag_guard_eco,die_area_um2,4.45897e+06
rag_guard_eco,excepted_endpoints,4410
rag_guard_eco,exceptions,12
rag_guard_eco,hold_slack_ns,0.022795
rag_guard_eco,latency_spread_cycles,0
rag_guard_eco,max_delays_ns,46.45
rag_guard_eco,period_ns,6.45
rag_guard_eco,power_mw,95.2689
rag_guard_eco,setup_slack_ns,0.15608
rag_guard_eco,synth_cells,53395
rag_guard_eco,timed_endpoints,73871
rag_guard_eco,wire_length_um,7.08986e+06
rag_guard_flags,bench_latency_max_cycles,16
rag_guard_flags,bench_latency_min_cycles,16
rag_guard_flags,bench_verdict_mpps,155.04
rag_guard_flags,cell_area_um2,1.7179e+06
rag_guard_flags,core_area_um2,4.36889e+06
rag_guard_flags,die_area_um2,4.45897e+06
rag_guard_flags,excepted_endpoints,4434
rag_guard_flags,exceptions,12
rag_guard_flags,hold_slack_ns,0.023557
rag_guard_flags,latency_spread_cycles,0
rag_guard_flags,max_delays_ns,46.45
rag_guard_flags,period_ns,6.45
rag_guard_flags,power_mw,95.6125
rag_guard_flags,setup_slack_ns,0.099722
rag_guard_flags,synth_cells,53580
rag_guard_flags,timed_endpoints,73963
rag_guard_flags,wire_length_um,7.17867e+06
rag_guard_monitor,bench_latency_max_cycles,16
rag_guard_monitor,bench_latency_min_cycles,16
rag_guard_monitor,bench_verdict_mpps,155.04
rag_guard_monitor,cell_area_um2,1.74953e+06
rag_guard_monitor,core_area_um2,4.36889e+06
rag_guard_monitor,die_area_um2,4.45897e+06
rag_guard_monitor,excepted_endpoints,39218
rag_guard_monitor,exceptions,11
rag_guard_monitor,hold_slack_ns,0.029447
rag_guard_monitor,latency_spread_cycles,0
rag_guard_monitor,max_delays_ns,46.45
rag_guard_monitor,period_ns,6.45
rag_guard_monitor,power_mw,79.7737
rag_guard_monitor,setup_slack_ns,0.328383
rag_guard_monitor,synth_cells,54406
rag_guard_monitor,timed_endpoints,91974
rag_guard_monitor,wire_length_um,7.28516e+06

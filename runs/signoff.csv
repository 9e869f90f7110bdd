name,figure,value
nma,bench_atomics_per_cycle,1
nma,bench_decode_sectors_per_cycle,1
nma,bench_dependent_issue_interval_cycles,1
nma,bench_encode_sectors_per_cycle,1
nma,bench_hit_latency_cycles,6
nma,bench_miss_latency_cycles,12
nma,cell_area_um2,11226.5
nma,core_area_um2,22221.3
nma,die_area_um2,23533.3
nma,excepted_endpoints,164
nma,exceptions,14
nma,hold_slack_ns,0.008108
nma,max_delays_ns,0.941
nma,period_ns,0.941
nma,power_mw,104.805
nma,setup_slack_ns,0.129662
nma,synth_cells,59705
nma,timed_endpoints,66606
nma,wire_length_um,611948
nma_compact,bench_atomics_per_cycle,1
nma_compact,bench_decode_sectors_per_cycle,1
nma_compact,bench_dependent_issue_interval_cycles,1
nma_compact,bench_encode_sectors_per_cycle,1
nma_compact,bench_hit_latency_cycles,6
nma_compact,bench_miss_latency_cycles,12
nma_compact,cell_area_um2,11115.7
nma_compact,core_area_um2,19811.1
nma_compact,die_area_um2,21046.5
nma_compact,excepted_endpoints,164
nma_compact,exceptions,14
nma_compact,hold_slack_ns,0.007984
nma_compact,max_delays_ns,0.941
nma_compact,period_ns,0.941
nma_compact,power_mw,104.339
nma_compact,setup_slack_ns,0.132745
nma_compact,synth_cells,59705
nma_compact,timed_endpoints,66606
nma_compact,wire_length_um,563318
nma_compact_fast,bench_atomics_per_cycle,1
nma_compact_fast,bench_decode_sectors_per_cycle,1
nma_compact_fast,bench_dependent_issue_interval_cycles,1
nma_compact_fast,bench_encode_sectors_per_cycle,1
nma_compact_fast,bench_hit_latency_cycles,6
nma_compact_fast,bench_miss_latency_cycles,12
nma_compact_fast,cell_area_um2,11115.7
nma_compact_fast,core_area_um2,19811.1
nma_compact_fast,die_area_um2,21046.5
nma_compact_fast,excepted_endpoints,164
nma_compact_fast,exceptions,14
nma_compact_fast,hold_slack_ns,0.007984
nma_compact_fast,max_delays_ns,0.833
nma_compact_fast,period_ns,0.833
nma_compact_fast,power_mw,115.132
nma_compact_fast,setup_slack_ns,0.024745
nma_compact_fast,synth_cells,59705
nma_compact_fast,timed_endpoints,66606
nma_compact_fast,wire_length_um,563318
nma_fast,bench_atomics_per_cycle,1
nma_fast,bench_decode_sectors_per_cycle,1
nma_fast,bench_dependent_issue_interval_cycles,1
nma_fast,bench_encode_sectors_per_cycle,1
nma_fast,bench_hit_latency_cycles,6
nma_fast,bench_miss_latency_cycles,12
nma_fast,cell_area_um2,11226.5
nma_fast,core_area_um2,22221.3
nma_fast,die_area_um2,23533.3
nma_fast,excepted_endpoints,164
nma_fast,exceptions,14
nma_fast,hold_slack_ns,0.008108
nma_fast,max_delays_ns,0.833
nma_fast,period_ns,0.833
nma_fast,power_mw,115.658
nma_fast,setup_slack_ns,0.021662
nma_fast,synth_cells,59705
nma_fast,timed_endpoints,66606
nma_fast,wire_length_um,611948

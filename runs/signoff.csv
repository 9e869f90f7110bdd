name,figure,value
nma,bench_atomics_per_cycle,1
nma,bench_decode_sectors_per_cycle,1
nma,bench_dependent_issue_interval_cycles,1
nma,bench_encode_sectors_per_cycle,1
nma,bench_hit_latency_cycles,6
nma,bench_miss_latency_cycles,12
nma,cell_area_um2,10703.4
nma,core_area_um2,22221.3
nma,die_area_um2,23533.3
nma,excepted_endpoints,164
nma,exceptions,14
nma,hold_slack_ns,0.002962
nma,max_delays_ns,0.941
nma,period_ns,0.941
nma,power_mw,103.259
nma,setup_slack_ns,0.04338
nma,synth_cells,58990
nma,timed_endpoints,66606
nma,wire_length_um,596279

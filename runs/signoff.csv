name,figure,value
nma,bench_atomics_per_cycle,1
nma,bench_decode_sectors_per_cycle,1
nma,bench_dependent_issue_interval_cycles,1
nma,bench_encode_sectors_per_cycle,1
nma,bench_hit_latency_cycles,6
nma,cell_area_um2,10943.3
nma,core_area_um2,22221.3
nma,die_area_um2,23533.3
nma,excepted_endpoints,164
nma,exceptions,14
nma,hold_slack_ns,0.006848
nma,max_delays_ns,0.941
nma,period_ns,0.941
nma,power_mw,103.525
nma,setup_slack_ns,0.046921
nma,synth_cells,56876
nma,timed_endpoints,64482
nma,wire_length_um,567184

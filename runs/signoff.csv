name,figure,value
amu_bank,bench_atomics_per_cycle,4
amu_bank,bench_cycles,6344
amu_bank,bench_latency_max_cycles,9
amu_bank,bench_latency_min_cycles,9
amu_bank,bench_random_atomics_per_cycle,3.281
amu_bank,cell_area_um2,3485.96
amu_bank,core_area_um2,10147.7
amu_bank,die_area_um2,11136.8
amu_bank,excepted_endpoints,0
amu_bank,exceptions,2
amu_bank,hold_slack_ns,0.016698
amu_bank,period_ns,1.111
amu_bank,power_mw,59.8073
amu_bank,setup_slack_ns,0.05539
amu_bank,synth_cells,14116
amu_bank,timed_endpoints,22450
amu_bank,wire_length_um,171181
amu_top,bench_atomics_per_cycle,4
amu_top,bench_cycles,6344
amu_top,bench_latency_max_cycles,9
amu_top,bench_latency_min_cycles,9
amu_top,bench_random_atomics_per_cycle,3.281
amu_top,cell_area_um2,5687.7
amu_top,core_area_um2,17704.6
amu_top,die_area_um2,120913
amu_top,excepted_endpoints,4
amu_top,exceptions,4
amu_top,hold_slack_ns,0.018233
amu_top,latency_spread_cycles,0
amu_top,max_delays_ns,0.555
amu_top,period_ns,1.111
amu_top,power_mw,499.188
amu_top,setup_slack_ns,0.012477
amu_top,synth_cells,27256
amu_top,timed_endpoints,31936
amu_top,wire_length_um,530997

name,figure,value
amu_bank,bench_atomics_per_cycle,4
amu_bank,bench_cycles,6344
amu_bank,bench_latency_max_cycles,9
amu_bank,bench_latency_min_cycles,9
amu_bank,bench_random_atomics_per_cycle,3.281
amu_bank,cell_area_um2,3255.45
amu_bank,core_area_um2,10147.7
amu_bank,die_area_um2,11136.8
amu_bank,excepted_endpoints,0
amu_bank,exceptions,2
amu_bank,hold_slack_ns,0.009216
amu_bank,period_ns,1
amu_bank,power_mw,21.0443
amu_bank,setup_slack_ns,0.024934
amu_bank,synth_cells,14305
amu_bank,timed_endpoints,22486
amu_bank,wire_length_um,175570
amu_bank_eco,bench_atomics_per_cycle,4
amu_bank_eco,bench_cycles,6344
amu_bank_eco,bench_latency_max_cycles,9
amu_bank_eco,bench_latency_min_cycles,9
amu_bank_eco,bench_random_atomics_per_cycle,3.281
amu_bank_eco,cell_area_um2,3226
amu_bank_eco,core_area_um2,10161.7
amu_bank_eco,die_area_um2,11137.7
amu_bank_eco,excepted_endpoints,0
amu_bank_eco,exceptions,2
amu_bank_eco,hold_slack_ns,0.009703
amu_bank_eco,period_ns,1
amu_bank_eco,power_mw,20.9584
amu_bank_eco,setup_slack_ns,0.022109
amu_bank_eco,synth_cells,14305
amu_bank_eco,timed_endpoints,22486
amu_bank_eco,wire_length_um,175963
amu_top,bench_atomics_per_cycle,4
amu_top,bench_cycles,6344
amu_top,bench_latency_max_cycles,9
amu_top,bench_latency_min_cycles,9
amu_top,bench_random_atomics_per_cycle,3.281
amu_top,cell_area_um2,4888.37
amu_top,core_area_um2,17704.6
amu_top,die_area_um2,120913
amu_top,excepted_endpoints,4
amu_top,exceptions,4
amu_top,hold_slack_ns,0.010632
amu_top,latency_spread_cycles,0
amu_top,max_delays_ns,0.555
amu_top,period_ns,1
amu_top,power_mw,186.325
amu_top,setup_slack_ns,0.013352
amu_top,synth_cells,19773
amu_top,timed_endpoints,32080
amu_top,wire_length_um,509599
amu_top_eco,bench_atomics_per_cycle,4
amu_top_eco,bench_cycles,6344
amu_top_eco,bench_latency_max_cycles,9
amu_top_eco,bench_latency_min_cycles,9
amu_top_eco,bench_random_atomics_per_cycle,3.281
amu_top_eco,cell_area_um2,4893.92
amu_top_eco,core_area_um2,18214
amu_top_eco,die_area_um2,121096
amu_top_eco,excepted_endpoints,4
amu_top_eco,exceptions,4
amu_top_eco,hold_slack_ns,0.009507
amu_top_eco,latency_spread_cycles,0
amu_top_eco,max_delays_ns,0.555
amu_top_eco,period_ns,1
amu_top_eco,power_mw,185.782
amu_top_eco,setup_slack_ns,0.028108
amu_top_eco,synth_cells,19773
amu_top_eco,timed_endpoints,32080
amu_top_eco,wire_length_um,511168

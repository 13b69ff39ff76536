name,figure,value
ascoli_mlsd,bench_latency_cycles,22
ascoli_mlsd,bench_overlap,4
ascoli_mlsd,bench_steady_from_ns,97
ascoli_mlsd,bench_steady_to_ns,1023
ascoli_mlsd,bench_symbols_per_cycle,96
ascoli_mlsd,cell_area_um2,4649.61
ascoli_mlsd,core_area_um2,214255
ascoli_mlsd,die_area_um2,220469
ascoli_mlsd,excepted_endpoints,0
ascoli_mlsd,exceptions,2
ascoli_mlsd,hold_slack_ns,0.012245
ascoli_mlsd,latency_beyond_overlap,14
ascoli_mlsd,period_ns,0.9033
ascoli_mlsd,power_mw,403.302
ascoli_mlsd,setup_slack_ns,0.025747
ascoli_mlsd,synth_cells,26750
ascoli_mlsd,timed_endpoints,20888
ascoli_mlsd,wire_length_um,695643
ascoli_mlsd-leakage,bench_latency_cycles,22
ascoli_mlsd-leakage,bench_overlap,4
ascoli_mlsd-leakage,bench_steady_from_ns,97
ascoli_mlsd-leakage,bench_steady_to_ns,1023
ascoli_mlsd-leakage,bench_symbols_per_cycle,96
ascoli_mlsd-leakage,cell_area_um2,4687.27
ascoli_mlsd-leakage,core_area_um2,214255
ascoli_mlsd-leakage,die_area_um2,220469
ascoli_mlsd-leakage,excepted_endpoints,0
ascoli_mlsd-leakage,exceptions,2
ascoli_mlsd-leakage,hold_slack_ns,0.012353
ascoli_mlsd-leakage,latency_beyond_overlap,14
ascoli_mlsd-leakage,period_ns,0.9033
ascoli_mlsd-leakage,power_mw,401.878
ascoli_mlsd-leakage,setup_slack_ns,0.01107
ascoli_mlsd-leakage,synth_cells,26750
ascoli_mlsd-leakage,timed_endpoints,20888
ascoli_mlsd-leakage,wire_length_um,695804
mlsd_tile,cell_area_um2,5534.13
mlsd_tile,core_area_um2,9526.22
mlsd_tile,die_area_um2,9974.35
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.00899
mlsd_tile,period_ns,0.9033
mlsd_tile,power_mw,23.7437
mlsd_tile,setup_slack_ns,0.009798
mlsd_tile,synth_cells,41904
mlsd_tile,timed_endpoints,12096
mlsd_tile,wire_length_um,189272
mlsd_tile-leakage,cell_area_um2,5534.13
mlsd_tile-leakage,core_area_um2,9526.22
mlsd_tile-leakage,die_area_um2,9974.35
mlsd_tile-leakage,excepted_endpoints,0
mlsd_tile-leakage,exceptions,2
mlsd_tile-leakage,hold_slack_ns,0.00898
mlsd_tile-leakage,period_ns,0.9033
mlsd_tile-leakage,power_mw,23.6746
mlsd_tile-leakage,setup_slack_ns,0.005183
mlsd_tile-leakage,synth_cells,41904
mlsd_tile-leakage,timed_endpoints,12096
mlsd_tile-leakage,wire_length_um,189274

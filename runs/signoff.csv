name,figure,value
lookup_bank,bench_events_per_cycle,1
lookup_bank,bench_latency_cycles,14
lookup_bank,cell_area_um2,4194.08
lookup_bank,core_area_um2,15966.8
lookup_bank,die_area_um2,16035.2
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,2
lookup_bank,hold_slack_ns,0.008682
lookup_bank,period_ns,0.889
lookup_bank,power_mw,39.4283
lookup_bank,setup_slack_ns,0.030135
lookup_bank,synth_cells,18572
lookup_bank,timed_endpoints,28158
lookup_bank,wire_length_um,218935
lookup_bank_1250,bench_events_per_cycle,1
lookup_bank_1250,bench_latency_cycles,14
lookup_bank_1250,cell_area_um2,4197.79
lookup_bank_1250,core_area_um2,15966.8
lookup_bank_1250,die_area_um2,16035.2
lookup_bank_1250,excepted_endpoints,0
lookup_bank_1250,exceptions,2
lookup_bank_1250,hold_slack_ns,0.010768
lookup_bank_1250,period_ns,0.8
lookup_bank_1250,power_mw,43.6443
lookup_bank_1250,setup_slack_ns,0.022257
lookup_bank_1250,synth_cells,18189
lookup_bank_1250,timed_endpoints,28158
lookup_bank_1250,wire_length_um,227758
lookup_bank_1250_eco,bench_events_per_cycle,1
lookup_bank_1250_eco,bench_latency_cycles,14
lookup_bank_1250_eco,cell_area_um2,4202.54
lookup_bank_1250_eco,core_area_um2,15966.8
lookup_bank_1250_eco,die_area_um2,16035.2
lookup_bank_1250_eco,eco_cells_added_or_moved,48
lookup_bank_1250_eco,excepted_endpoints,0
lookup_bank_1250_eco,exceptions,2
lookup_bank_1250_eco,hold_slack_ns,0.010744
lookup_bank_1250_eco,period_ns,0.8
lookup_bank_1250_eco,power_mw,43.6535
lookup_bank_1250_eco,setup_slack_ns,0.022254
lookup_bank_1250_eco,synth_cells,18214
lookup_bank_1250_eco,timed_endpoints,28174
lookup_bank_1250_eco,wire_length_um,228193
lookup_bank_eco,bench_events_per_cycle,1
lookup_bank_eco,bench_latency_cycles,14
lookup_bank_eco,cell_area_um2,4197.63
lookup_bank_eco,core_area_um2,15966.8
lookup_bank_eco,die_area_um2,16035.2
lookup_bank_eco,eco_cells_added_or_moved,30
lookup_bank_eco,excepted_endpoints,0
lookup_bank_eco,exceptions,2
lookup_bank_eco,hold_slack_ns,0.006414
lookup_bank_eco,period_ns,0.889
lookup_bank_eco,power_mw,39.438
lookup_bank_eco,setup_slack_ns,0.030135
lookup_bank_eco,synth_cells,18262
lookup_bank_eco,timed_endpoints,28174
lookup_bank_eco,wire_length_um,219410
range_indexer,bench_events_per_cycle,1
range_indexer,bench_latency_cycles,14
range_indexer,cell_area_um2,3295.68
range_indexer,core_area_um2,156940
range_indexer,die_area_um2,157091
range_indexer,excepted_endpoints,1596
range_indexer,exceptions,13
range_indexer,hold_slack_ns,0.007712
range_indexer,max_delays_ns,15.889
range_indexer,period_ns,0.889
range_indexer,power_mw,317.892
range_indexer,setup_slack_ns,0.009467
range_indexer,synth_cells,11610
range_indexer,timed_endpoints,21571
range_indexer,wire_length_um,498821
range_indexer_1250,bench_events_per_cycle,1
range_indexer_1250,bench_latency_cycles,14
range_indexer_1250,cell_area_um2,3331.59
range_indexer_1250,core_area_um2,156940
range_indexer_1250,die_area_um2,157091
range_indexer_1250,excepted_endpoints,1596
range_indexer_1250,exceptions,13
range_indexer_1250,hold_slack_ns,0.008096
range_indexer_1250,max_delays_ns,15.8
range_indexer_1250,period_ns,0.8
range_indexer_1250,power_mw,351.95
range_indexer_1250,setup_slack_ns,0.019451
range_indexer_1250,synth_cells,11746
range_indexer_1250,timed_endpoints,21571
range_indexer_1250,wire_length_um,485434
range_indexer_1250_eco,bench_events_per_cycle,1
range_indexer_1250_eco,bench_latency_cycles,14
range_indexer_1250_eco,cell_area_um2,3331.59
range_indexer_1250_eco,core_area_um2,156940
range_indexer_1250_eco,die_area_um2,157091
range_indexer_1250_eco,excepted_endpoints,1596
range_indexer_1250_eco,exceptions,13
range_indexer_1250_eco,hold_slack_ns,0.008096
range_indexer_1250_eco,max_delays_ns,15.8
range_indexer_1250_eco,period_ns,0.8
range_indexer_1250_eco,power_mw,352.024
range_indexer_1250_eco,setup_slack_ns,0.019451
range_indexer_1250_eco,synth_cells,11746
range_indexer_1250_eco,timed_endpoints,21571
range_indexer_1250_eco,wire_length_um,485434
range_indexer_eco,bench_events_per_cycle,1
range_indexer_eco,bench_latency_cycles,14
range_indexer_eco,cell_area_um2,3295.68
range_indexer_eco,core_area_um2,156940
range_indexer_eco,die_area_um2,157091
range_indexer_eco,excepted_endpoints,1596
range_indexer_eco,exceptions,13
range_indexer_eco,hold_slack_ns,0.007712
range_indexer_eco,max_delays_ns,15.889
range_indexer_eco,period_ns,0.889
range_indexer_eco,power_mw,317.97
range_indexer_eco,setup_slack_ns,0.009487
range_indexer_eco,synth_cells,11610
range_indexer_eco,timed_endpoints,21571
range_indexer_eco,wire_length_um,498821

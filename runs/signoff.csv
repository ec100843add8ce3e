name,figure,value
lookup_bank,bench_events_per_cycle,1
lookup_bank,bench_latency_cycles,14
lookup_bank,cell_area_um2,4305.81
lookup_bank,core_area_um2,15817
lookup_bank,die_area_um2,15876
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,2
lookup_bank,hold_slack_ns,0.004695
lookup_bank,period_ns,0.889
lookup_bank,power_mw,39.3034
lookup_bank,setup_slack_ns,0.007587
lookup_bank,synth_cells,18572
lookup_bank,timed_endpoints,28158
lookup_bank,wire_length_um,231168
range_indexer,bench_events_per_cycle,1
range_indexer,bench_latency_cycles,14
range_indexer,cell_area_um2,4439.11
range_indexer,core_area_um2,155476
range_indexer,die_area_um2,155682
range_indexer,excepted_endpoints,1640
range_indexer,exceptions,13
range_indexer,hold_slack_ns,-0.003484
range_indexer,max_delays_ns,15.889
range_indexer,period_ns,0.889
range_indexer,power_mw,316.996
range_indexer,setup_slack_ns,-0.078971
range_indexer,synth_cells,11682
range_indexer,timed_endpoints,21650
range_indexer,wire_length_um,653444

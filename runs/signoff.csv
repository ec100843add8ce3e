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

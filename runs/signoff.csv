name,figure,value
waterbuck_dpc,bench_cycles,6635
waterbuck_dpc,bench_host_hold_edge,49154
waterbuck_dpc,bench_inbound_beats_per_1000_cycles,1000
waterbuck_dpc,bench_outbound_beats_per_1000_cycles,1000
waterbuck_dpc,bench_write_latency_cycles,8
waterbuck_dpc,bench_writes_256b_per_1000_cycles,250
waterbuck_dpc,cell_area_um2,10311.9
waterbuck_dpc,core_area_um2,38707.7
waterbuck_dpc,die_area_um2,40462.6
waterbuck_dpc,excepted_endpoints,856
waterbuck_dpc,exceptions,8
waterbuck_dpc,hold_slack_ns,0.005407
waterbuck_dpc,max_delays_ns,0.909
waterbuck_dpc,period_ns,0.909
waterbuck_dpc,power_mw,172.089
waterbuck_dpc,setup_slack_ns,0.000314
waterbuck_dpc,synth_cells,55363
waterbuck_dpc,timed_endpoints,57112
waterbuck_dpc,wire_length_um,914865
waterbuck_dpc_eco1,bench_cycles,6635
waterbuck_dpc_eco1,bench_host_hold_edge,49154
waterbuck_dpc_eco1,bench_inbound_beats_per_1000_cycles,1000
waterbuck_dpc_eco1,bench_outbound_beats_per_1000_cycles,1000
waterbuck_dpc_eco1,bench_write_latency_cycles,8
waterbuck_dpc_eco1,bench_writes_256b_per_1000_cycles,250
waterbuck_dpc_eco1,cell_area_um2,10499.3
waterbuck_dpc_eco1,core_area_um2,38707.7
waterbuck_dpc_eco1,die_area_um2,40462.6
waterbuck_dpc_eco1,excepted_endpoints,852
waterbuck_dpc_eco1,exceptions,8
waterbuck_dpc_eco1,hold_slack_ns,0.000948
waterbuck_dpc_eco1,max_delays_ns,0.909
waterbuck_dpc_eco1,period_ns,0.909
waterbuck_dpc_eco1,power_mw,172.349
waterbuck_dpc_eco1,setup_slack_ns,0.000831
waterbuck_dpc_eco1,synth_cells,57457
waterbuck_dpc_eco1,timed_endpoints,58206
waterbuck_dpc_eco1,wire_length_um,913444

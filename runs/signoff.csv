name,figure,value
fec_module,bench_cycles,3710
fec_module,bench_cycles_per_flit,9
fec_module,bench_decode_latency_cycles,27
fec_module,bench_replay_latency_cycles,6
fec_module,cell_area_um2,7500.13
fec_module,core_area_um2,15454.3
fec_module,die_area_um2,16003
fec_module,excepted_endpoints,1635
fec_module,exceptions,13
fec_module,hold_slack_ns,0.003005
fec_module,max_delays_ns,11
fec_module,period_ns,1
fec_module,power_mw,46.9303
fec_module,setup_slack_ns,0.075429
fec_module,synth_cells,46798
fec_module,timed_endpoints,26977
fec_module,wire_length_um,295402

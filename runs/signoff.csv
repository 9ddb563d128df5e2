name,figure,value
fec_module,bench_cycles,3710
fec_module,bench_cycles_per_flit,9
fec_module,bench_decode_latency_cycles,27
fec_module,bench_replay_latency_cycles,6
fec_module,cell_area_um2,7734.18
fec_module,core_area_um2,15454.3
fec_module,die_area_um2,16003
fec_module,excepted_endpoints,1635
fec_module,exceptions,13
fec_module,hold_slack_ns,0.000905
fec_module,max_delays_ns,11
fec_module,period_ns,1
fec_module,power_mw,47.6192
fec_module,setup_slack_ns,0.015484
fec_module,synth_cells,46798
fec_module,timed_endpoints,26977
fec_module,wire_length_um,301574
holbaek_fec,bench_cycles,3710
holbaek_fec,bench_cycles_per_flit,9
holbaek_fec,bench_decode_latency_cycles,27
holbaek_fec,bench_replay_latency_cycles,6
holbaek_fec,cell_area_um2,12694.2
holbaek_fec,core_area_um2,130477
holbaek_fec,die_area_um2,131605
holbaek_fec,excepted_endpoints,2476
holbaek_fec,exceptions,23
holbaek_fec,hold_slack_ns,0.00327
holbaek_fec,max_delays_ns,11
holbaek_fec,period_ns,1
holbaek_fec,power_mw,266.131
holbaek_fec,setup_slack_ns,0.012206
holbaek_fec,synth_cells,55095
holbaek_fec,timed_endpoints,91358
holbaek_fec,wire_length_um,745087

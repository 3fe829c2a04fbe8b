name,figure,value
rau_port,bench_cell_latency_cycles,29
rau_port,bench_egress_words_per_kcycle,1000
rau_port,bench_hairpin_heavy_words_per_kcycle,569
rau_port,bench_one_context_words_per_kcycle,645
rau_port,cell_area_um2,2111.65
rau_port,core_area_um2,3625.11
rau_port,die_area_um2,3792.6
rau_port,excepted_endpoints,96
rau_port,exceptions,9
rau_port,hold_slack_ns,0.009914
rau_port,max_delays_ns,12.2745
rau_port,period_ns,0.94118
rau_port,power_mw,24.647
rau_port,setup_slack_ns,0.113314
rau_port,synth_cells,10725
rau_port,timed_endpoints,21803
rau_port,wire_length_um,87434.7
rau_top,bench_cell_latency_cycles,29
rau_top,bench_egress_words_per_kcycle,1000
rau_top,bench_hairpin_heavy_words_per_kcycle,491
rau_top,bench_one_context_words_per_kcycle,645
rau_top,synth_cells,69457

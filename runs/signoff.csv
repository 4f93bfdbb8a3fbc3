name,figure,value
tex_bank,bench_hit_footprints_per_cycle,1
tex_bank,bench_hit_latency_cycles,15
tex_bank,cell_area_um2,4937.17
tex_bank,core_area_um2,15383.9
tex_bank,die_area_um2,15553.9
tex_bank,excepted_endpoints,0
tex_bank,exceptions,6
tex_bank,hold_slack_ns,0.003962
tex_bank,period_ns,0.909
tex_bank,power_mw,47.9785
tex_bank,setup_slack_ns,0.006146
tex_bank,synth_cells,20268
tex_bank,timed_endpoints,57261
tex_bank,wire_length_um,256036

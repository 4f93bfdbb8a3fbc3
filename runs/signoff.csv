name,figure,value
tex_bank,bench_hit_footprints_per_cycle,1
tex_bank,bench_hit_latency_cycles,15
tex_bank,cell_area_um2,4900.09
tex_bank,core_area_um2,15383.9
tex_bank,die_area_um2,15553.9
tex_bank,excepted_endpoints,0
tex_bank,exceptions,6
tex_bank,hold_slack_ns,0.005369
tex_bank,period_ns,0.909
tex_bank,power_mw,48.2134
tex_bank,setup_slack_ns,0.019919
tex_bank,synth_cells,20268
tex_bank,timed_endpoints,57261
tex_bank,wire_length_um,256753
tex_bank_final,bench_hit_footprints_per_cycle,1
tex_bank_final,bench_hit_latency_cycles,15
tex_bank_final,cell_area_um2,5136.96
tex_bank_final,core_area_um2,15383.9
tex_bank_final,die_area_um2,15553.9
tex_bank_final,excepted_endpoints,0
tex_bank_final,exceptions,6
tex_bank_final,hold_slack_ns,0.007969
tex_bank_final,period_ns,0.909
tex_bank_final,power_mw,45.8569
tex_bank_final,setup_slack_ns,0.031709
tex_bank_final,synth_cells,21550
tex_bank_final,timed_endpoints,57276
tex_bank_final,wire_length_um,302781
tex_l1,bench_hit_footprints_per_cycle,1
tex_l1,bench_hit_latency_cycles,15
tex_l1,cell_area_um2,5448.27
tex_l1,core_area_um2,18602.8
tex_l1,die_area_um2,93411.7
tex_l1,excepted_endpoints,886
tex_l1,exceptions,26
tex_l1,hold_slack_ns,0.008046
tex_l1,max_delays_ns,0.909
tex_l1,period_ns,0.909
tex_l1,power_mw,222.614
tex_l1,setup_slack_ns,0.034022
tex_l1,synth_cells,21320
tex_l1,timed_endpoints,63034
tex_l1,wire_length_um,533832
tex_l1_final,bench_hit_footprints_per_cycle,1
tex_l1_final,bench_hit_latency_cycles,15
tex_l1_final,cell_area_um2,5424.2
tex_l1_final,core_area_um2,18602.8
tex_l1_final,die_area_um2,93411.7
tex_l1_final,excepted_endpoints,886
tex_l1_final,exceptions,26
tex_l1_final,hold_slack_ns,0.00711
tex_l1_final,max_delays_ns,0.909
tex_l1_final,period_ns,0.909
tex_l1_final,power_mw,207.098
tex_l1_final,setup_slack_ns,0.023584
tex_l1_final,synth_cells,21281
tex_l1_final,timed_endpoints,63034
tex_l1_final,wire_length_um,522701

name,figure,value
tex_bank,bench_conflict_cycles_per_quad,1.977
tex_bank,bench_cycles_per_quad,1
tex_bank,bench_hit_latency_cycles,10
tex_bank,cell_area_um2,4268
tex_bank,core_area_um2,11860
tex_bank,die_area_um2,12345.2
tex_bank,excepted_endpoints,0
tex_bank,exceptions,1
tex_bank,hold_slack_ns,-0.020271
tex_bank,period_ns,0.909
tex_bank,power_mw,20.0363
tex_bank,setup_slack_ns,-0.038318
tex_bank,synth_cells,23629
tex_bank,timed_endpoints,24596
tex_bank,wire_length_um,264877

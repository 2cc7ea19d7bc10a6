name,figure,value
cribyn_tex,bench_conflict_cycles_per_quad,1.977
cribyn_tex,bench_cycles_per_quad,1
cribyn_tex,bench_hit_latency_cycles,10
cribyn_tex,cell_area_um2,9514.65
cribyn_tex,core_area_um2,80416.3
cribyn_tex,die_area_um2,82889
cribyn_tex,excepted_endpoints,498
cribyn_tex,exceptions,17
cribyn_tex,hold_slack_ns,-0.034792
cribyn_tex,max_delays_ns,14.909
cribyn_tex,period_ns,0.909
cribyn_tex,power_mw,153.218
cribyn_tex,setup_slack_ns,-0.041609
cribyn_tex,synth_cells,46733
cribyn_tex,timed_endpoints,52868
cribyn_tex,wire_length_um,1.23078e+06
tex_bank,bench_conflict_cycles_per_quad,1.977
tex_bank,bench_cycles_per_quad,1
tex_bank,bench_hit_latency_cycles,10
tex_bank,cell_area_um2,4205.88
tex_bank,core_area_um2,11860
tex_bank,die_area_um2,12345.2
tex_bank,excepted_endpoints,0
tex_bank,exceptions,1
tex_bank,hold_slack_ns,0.007639
tex_bank,period_ns,0.909
tex_bank,power_mw,22.8934
tex_bank,setup_slack_ns,0.002282
tex_bank,synth_cells,23629
tex_bank,timed_endpoints,25403
tex_bank,wire_length_um,268838

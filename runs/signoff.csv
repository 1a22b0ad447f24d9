name,figure,value
tavua_ssa,bench_line_rate_pct,98.46
tavua_ssa,cell_area_um2,12228.7
tavua_ssa,core_area_um2,47609.9
tavua_ssa,die_area_um2,49540.5
tavua_ssa,excepted_endpoints,2170
tavua_ssa,exceptions,15
tavua_ssa,hold_slack_ns,0.008544
tavua_ssa,max_delays_ns,1.5
tavua_ssa,period_ns,1
tavua_ssa,power_mw,49.8336
tavua_ssa,setup_slack_ns,0.029861
tavua_ssa,synth_cells,65336
tavua_ssa,timed_endpoints,109727
tavua_ssa,wire_length_um,799349

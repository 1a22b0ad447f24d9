name,figure,value
tavua_ssa,bench_line_rate_pct,98.46
tavua_ssa,cell_area_um2,14136
tavua_ssa,core_area_um2,51159
tavua_ssa,die_area_um2,53159.6
tavua_ssa,excepted_endpoints,2196
tavua_ssa,exceptions,15
tavua_ssa,hold_slack_ns,0.004304
tavua_ssa,max_delays_ns,1.5
tavua_ssa,period_ns,1
tavua_ssa,power_mw,50.0796
tavua_ssa,setup_slack_ns,0.03023
tavua_ssa,synth_cells,73579
tavua_ssa,timed_endpoints,135132
tavua_ssa,wire_length_um,847976

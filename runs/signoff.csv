name,figure,value
tavua_ssa,bench_line_rate_pct,98.46
tavua_ssa,cell_area_um2,12282.5
tavua_ssa,core_area_um2,47749.4
tavua_ssa,die_area_um2,49682.8
tavua_ssa,excepted_endpoints,2196
tavua_ssa,exceptions,15
tavua_ssa,hold_slack_ns,0.00786
tavua_ssa,max_delays_ns,1.5
tavua_ssa,period_ns,1
tavua_ssa,power_mw,49.7428
tavua_ssa,setup_slack_ns,0.022656
tavua_ssa,synth_cells,67056
tavua_ssa,timed_endpoints,109557
tavua_ssa,wire_length_um,786938

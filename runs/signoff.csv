name,figure,value
tavua_ssa,bench_line_rate_pct,98.46
tavua_ssa,cell_area_um2,16499.1
tavua_ssa,core_area_um2,54985.4
tavua_ssa,die_area_um2,57058.8
tavua_ssa,excepted_endpoints,2196
tavua_ssa,exceptions,15
tavua_ssa,hold_slack_ns,0.005038
tavua_ssa,max_delays_ns,1.5
tavua_ssa,period_ns,1
tavua_ssa,power_mw,50.7777
tavua_ssa,setup_slack_ns,0.025882
tavua_ssa,synth_cells,82893
tavua_ssa,timed_endpoints,161580
tavua_ssa,wire_length_um,968491

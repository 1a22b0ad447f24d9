name,figure,value
tavua_ssa,bench_line_rate_pct,98.46
tavua_ssa,cell_area_um2,16957.6
tavua_ssa,core_area_um2,54985.4
tavua_ssa,die_area_um2,57058.8
tavua_ssa,excepted_endpoints,2196
tavua_ssa,exceptions,15
tavua_ssa,hold_slack_ns,0.004189
tavua_ssa,max_delays_ns,1.5
tavua_ssa,period_ns,1
tavua_ssa,power_mw,51.9387
tavua_ssa,setup_slack_ns,0.031709
tavua_ssa,synth_cells,82985
tavua_ssa,timed_endpoints,161532
tavua_ssa,wire_length_um,1.04878e+06

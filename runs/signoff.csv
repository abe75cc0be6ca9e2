name,figure,value
cre_antenna,bench_bist_cycles,5155
cre_antenna,bench_pass_cycles,40484
cre_antenna,cell_area_um2,259642
cre_antenna,core_area_um2,1.091e+06
cre_antenna,die_area_um2,1.14285e+06
cre_antenna,excepted_endpoints,12
cre_antenna,exceptions,4
cre_antenna,hold_slack_ns,0.045892
cre_antenna,max_delays_ns,8
cre_antenna,period_ns,8.138
cre_antenna,power_mw,21.6148
cre_antenna,setup_slack_ns,0.520036
cre_antenna,synth_cells,10918
cre_antenna,timed_endpoints,20678
cre_antenna,wire_length_um,1.21193e+06

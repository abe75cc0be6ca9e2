name,figure,value
cre_antenna,bench_bist_cycles,5155
cre_antenna,bench_pass_cycles,40484
cre_antenna,bench_pass_end_ns,630139
cre_antenna,bench_pass_start_ns,300680
cre_antenna,cell_area_um2,258057
cre_antenna,core_area_um2,1.091e+06
cre_antenna,die_area_um2,1.14285e+06
cre_antenna,excepted_endpoints,12
cre_antenna,exceptions,4
cre_antenna,hold_slack_ns,0.044011
cre_antenna,max_delays_ns,8
cre_antenna,period_ns,8.138
cre_antenna,power_mw,63.3202
cre_antenna,setup_slack_ns,0.637852
cre_antenna,synth_cells,10918
cre_antenna,timed_endpoints,20678
cre_antenna,wire_length_um,1.21153e+06
cre_top,bench_bist_cycles,5155
cre_top,bench_pass_cycles,40484
cre_top,bench_pass_end_ns,630139
cre_top,bench_pass_start_ns,300682
cre_top,cell_area_um2,379121
cre_top,core_area_um2,9.19347e+06
cre_top,die_area_um2,9.3926e+06
cre_top,excepted_endpoints,580
cre_top,exceptions,12
cre_top,hold_slack_ns,0.073025
cre_top,max_delays_ns,8
cre_top,period_ns,8.138
cre_top,power_mw,272.891
cre_top,setup_slack_ns,0.28486
cre_top,synth_cells,16693
cre_top,timed_endpoints,32032
cre_top,wire_length_um,2.60955e+06

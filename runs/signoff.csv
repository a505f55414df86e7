name,figure,value
genoa_lre,bench_post_match_cycles,8762
genoa_lre,cell_area_um2,437890
genoa_lre,core_area_um2,5.75752e+06
genoa_lre,die_area_um2,5.86161e+06
genoa_lre,excepted_endpoints,3622
genoa_lre,exceptions,16
genoa_lre,hold_slack_ns,0.08027
genoa_lre,max_delays_ns,12.5
genoa_lre,period_ns,12.5
genoa_lre,power_mw,114.894
genoa_lre,setup_slack_ns,1.03034
genoa_lre,synth_cells,23258
genoa_lre,timed_endpoints,34180
genoa_lre,wire_length_um,2.16295e+06

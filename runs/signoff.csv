name,figure,value
genoa_lre,bench_post_match_cycles,8762
genoa_lre,cell_area_um2,443992
genoa_lre,core_area_um2,5.75932e+06
genoa_lre,die_area_um2,5.86343e+06
genoa_lre,excepted_endpoints,3626
genoa_lre,exceptions,16
genoa_lre,hold_slack_ns,0.089073
genoa_lre,max_delays_ns,12.5
genoa_lre,period_ns,12.5
genoa_lre,power_mw,115.664
genoa_lre,setup_slack_ns,0.970592
genoa_lre,synth_cells,23293
genoa_lre,timed_endpoints,34182
genoa_lre,wire_length_um,2.17304e+06

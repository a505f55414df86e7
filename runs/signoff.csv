name,figure,value
genoa_lre,bench_post_match_cycles,8762
genoa_lre,cell_area_um2,436250
genoa_lre,core_area_um2,5.75752e+06
genoa_lre,die_area_um2,5.86161e+06
genoa_lre,excepted_endpoints,3487
genoa_lre,exceptions,21
genoa_lre,hold_slack_ns,0.049627
genoa_lre,max_delays_ns,12.5
genoa_lre,period_ns,12.5
genoa_lre,power_mw,114.821
genoa_lre,setup_slack_ns,0.810001
genoa_lre,synth_cells,23258
genoa_lre,timed_endpoints,34180
genoa_lre,wire_length_um,2.16295e+06
genoa_lre_compact,bench_post_match_cycles,8762
genoa_lre_compact,cell_area_um2,475336
genoa_lre_compact,core_area_um2,4.49444e+06
genoa_lre_compact,die_area_um2,4.5906e+06
genoa_lre_compact,excepted_endpoints,3443
genoa_lre_compact,exceptions,21
genoa_lre_compact,hold_slack_ns,0.024914
genoa_lre_compact,max_delays_ns,12.5
genoa_lre_compact,period_ns,12.5
genoa_lre_compact,power_mw,118.354
genoa_lre_compact,setup_slack_ns,0.398799
genoa_lre_compact,synth_cells,23052
genoa_lre_compact,timed_endpoints,34310
genoa_lre_compact,wire_length_um,2.08765e+06
genoa_lre_eco,bench_post_match_cycles,8762
genoa_lre_eco,cell_area_um2,441570
genoa_lre_eco,core_area_um2,5.75752e+06
genoa_lre_eco,die_area_um2,5.86161e+06
genoa_lre_eco,excepted_endpoints,3487
genoa_lre_eco,exceptions,21
genoa_lre_eco,hold_slack_ns,0.100446
genoa_lre_eco,max_delays_ns,12.5
genoa_lre_eco,period_ns,12.5
genoa_lre_eco,power_mw,115.179
genoa_lre_eco,setup_slack_ns,0.539302
genoa_lre_eco,synth_cells,23258
genoa_lre_eco,timed_endpoints,34180
genoa_lre_eco,wire_length_um,2.15222e+06
genoa_lre_fast,bench_post_match_cycles,8762
genoa_lre_fast,cell_area_um2,500668
genoa_lre_fast,core_area_um2,4.49444e+06
genoa_lre_fast,die_area_um2,4.5906e+06
genoa_lre_fast,excepted_endpoints,3469
genoa_lre_fast,exceptions,21
genoa_lre_fast,hold_slack_ns,0.134885
genoa_lre_fast,max_delays_ns,10
genoa_lre_fast,period_ns,10
genoa_lre_fast,power_mw,146.825
genoa_lre_fast,setup_slack_ns,0.250408
genoa_lre_fast,synth_cells,25459
genoa_lre_fast,timed_endpoints,34339
genoa_lre_fast,wire_length_um,2.20421e+06
genoa_lre_fix,bench_post_match_cycles,8762
genoa_lre_fix,cell_area_um2,462243
genoa_lre_fix,core_area_um2,4.49444e+06
genoa_lre_fix,die_area_um2,4.5906e+06
genoa_lre_fix,excepted_endpoints,3247
genoa_lre_fix,exceptions,21
genoa_lre_fix,hold_slack_ns,0.084024
genoa_lre_fix,max_delays_ns,12.5
genoa_lre_fix,period_ns,12.5
genoa_lre_fix,power_mw,117.46
genoa_lre_fix,setup_slack_ns,0.437261
genoa_lre_fix,synth_cells,23043
genoa_lre_fix,timed_endpoints,34406
genoa_lre_fix,wire_length_um,2.06181e+06
genoa_lre_fix23,bench_post_match_cycles,8762
genoa_lre_fix23,cell_area_um2,459728
genoa_lre_fix23,core_area_um2,4.49444e+06
genoa_lre_fix23,die_area_um2,4.5906e+06
genoa_lre_fix23,excepted_endpoints,3207
genoa_lre_fix23,exceptions,21
genoa_lre_fix23,hold_slack_ns,0.119742
genoa_lre_fix23,max_delays_ns,12.5
genoa_lre_fix23,period_ns,12.5
genoa_lre_fix23,power_mw,116.351
genoa_lre_fix23,setup_slack_ns,0.393077
genoa_lre_fix23,synth_cells,23074
genoa_lre_fix23,timed_endpoints,34346
genoa_lre_fix23,wire_length_um,2.05357e+06
genoa_lre_func,bench_post_match_cycles,8762
genoa_lre_func,cell_area_um2,475780
genoa_lre_func,core_area_um2,4.49444e+06
genoa_lre_func,die_area_um2,4.5906e+06
genoa_lre_func,excepted_endpoints,3469
genoa_lre_func,exceptions,21
genoa_lre_func,hold_slack_ns,0.024884
genoa_lre_func,max_delays_ns,12.5
genoa_lre_func,period_ns,12.5
genoa_lre_func,power_mw,118.368
genoa_lre_func,setup_slack_ns,0.398799
genoa_lre_func,synth_cells,22908
genoa_lre_func,timed_endpoints,34339
genoa_lre_func,wire_length_um,2.09469e+06
genoa_lre_metal,bench_post_match_cycles,8762
genoa_lre_metal,cell_area_um2,464091
genoa_lre_metal,core_area_um2,5.75752e+06
genoa_lre_metal,die_area_um2,5.86161e+06
genoa_lre_metal,excepted_endpoints,3443
genoa_lre_metal,exceptions,21
genoa_lre_metal,hold_slack_ns,0.097246
genoa_lre_metal,max_delays_ns,12.5
genoa_lre_metal,period_ns,12.5
genoa_lre_metal,power_mw,116.338
genoa_lre_metal,setup_slack_ns,0.539403
genoa_lre_metal,synth_cells,23214
genoa_lre_metal,timed_endpoints,34158
genoa_lre_metal,wire_length_um,2.16873e+06
genoa_lre_spares,bench_post_match_cycles,8762
genoa_lre_spares,cell_area_um2,464091
genoa_lre_spares,core_area_um2,5.75752e+06
genoa_lre_spares,die_area_um2,5.86161e+06
genoa_lre_spares,excepted_endpoints,3487
genoa_lre_spares,exceptions,21
genoa_lre_spares,hold_slack_ns,0.097246
genoa_lre_spares,max_delays_ns,12.5
genoa_lre_spares,period_ns,12.5
genoa_lre_spares,power_mw,116.337
genoa_lre_spares,setup_slack_ns,0.539403
genoa_lre_spares,synth_cells,23258
genoa_lre_spares,timed_endpoints,34180
genoa_lre_spares,wire_length_um,2.16739e+06

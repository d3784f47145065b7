name,figure,value
gaspeite_esc,bench_core_cycles_per_word,5.9993
gaspeite_esc,bench_fwd_delay_var_ns,20.062
gaspeite_esc,bench_fwd_forced_var_ns,47.607
gaspeite_esc,bench_line_rate_pct,100
gaspeite_esc,cell_area_um2,982973
gaspeite_esc,core_area_um2,4.09637e+06
gaspeite_esc,die_area_um2,7.49664e+06
gaspeite_esc,excepted_endpoints,7844
gaspeite_esc,exceptions,25
gaspeite_esc,hold_slack_ns,0.0661
gaspeite_esc,max_delays_ns,9
gaspeite_esc,period_ns,9
gaspeite_esc,power_mw,98.3354
gaspeite_esc,setup_slack_ns,0.021294
gaspeite_esc,synth_cells,38409
gaspeite_esc,timed_endpoints,42433
gaspeite_esc,wire_length_um,4.28992e+06
gaspeite_esc_eco,bench_core_cycles_per_word,5.9993
gaspeite_esc_eco,bench_fwd_delay_var_ns,20.062
gaspeite_esc_eco,bench_fwd_forced_var_ns,47.607
gaspeite_esc_eco,bench_line_rate_pct,100
gaspeite_esc_eco,cell_area_um2,982973
gaspeite_esc_eco,core_area_um2,4.09637e+06
gaspeite_esc_eco,die_area_um2,7.49664e+06
gaspeite_esc_eco,excepted_endpoints,7844
gaspeite_esc_eco,exceptions,25
gaspeite_esc_eco,hold_slack_ns,0.066105
gaspeite_esc_eco,max_delays_ns,9
gaspeite_esc_eco,period_ns,9
gaspeite_esc_eco,power_mw,98.337
gaspeite_esc_eco,setup_slack_ns,0.021294
gaspeite_esc_eco,synth_cells,38544
gaspeite_esc_eco,timed_endpoints,42433
gaspeite_esc_eco,wire_length_um,4.29149e+06

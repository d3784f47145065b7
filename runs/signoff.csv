name,figure,value
gaspeite_esc,bench_core_cycles_per_word,5.9993
gaspeite_esc,bench_fwd_delay_var_ns,20.062
gaspeite_esc,bench_fwd_forced_var_ns,47.607
gaspeite_esc,bench_line_rate_pct,100
gaspeite_esc,cell_area_um2,981215
gaspeite_esc,core_area_um2,4.09637e+06
gaspeite_esc,die_area_um2,7.49664e+06
gaspeite_esc,excepted_endpoints,7758
gaspeite_esc,exceptions,26
gaspeite_esc,hold_slack_ns,0.025376
gaspeite_esc,max_delays_ns,9
gaspeite_esc,period_ns,9
gaspeite_esc,power_mw,98.6863
gaspeite_esc,setup_slack_ns,0.013447
gaspeite_esc,synth_cells,38462
gaspeite_esc,timed_endpoints,42435
gaspeite_esc,wire_length_um,4.34071e+06
gaspeite_esc_32k,bench_core_cycles_per_word,5.9993
gaspeite_esc_32k,bench_fwd_delay_var_ns,20.062
gaspeite_esc_32k,bench_fwd_forced_var_ns,47.607
gaspeite_esc_32k,bench_line_rate_pct,100
gaspeite_esc_32k,cell_area_um2,979215
gaspeite_esc_32k,core_area_um2,3.49652e+06
gaspeite_esc_32k,die_area_um2,6.68222e+06
gaspeite_esc_32k,excepted_endpoints,7758
gaspeite_esc_32k,exceptions,26
gaspeite_esc_32k,hold_slack_ns,0.045555
gaspeite_esc_32k,max_delays_ns,9
gaspeite_esc_32k,period_ns,9
gaspeite_esc_32k,power_mw,97.9728
gaspeite_esc_32k,setup_slack_ns,0.002492
gaspeite_esc_32k,synth_cells,38357
gaspeite_esc_32k,timed_endpoints,42331
gaspeite_esc_32k,wire_length_um,4.36204e+06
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

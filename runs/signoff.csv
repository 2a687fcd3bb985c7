name,figure,value
rovuma_bse,bench_slots_per_step,384
rovuma_bse,bench_step_cycles,656
rovuma_bse,bench_window_end_ns,272542
rovuma_bse,bench_window_start_ns,222545
rovuma_bse,cell_area_um2,1.82166e+06
rovuma_bse,core_area_um2,4.7186e+06
rovuma_bse,die_area_um2,4.94517e+06
rovuma_bse,excepted_endpoints,526
rovuma_bse,exceptions,38
rovuma_bse,hold_slack_ns,0.094527
rovuma_bse,max_delays_ns,11.5
rovuma_bse,period_ns,6.944
rovuma_bse,power_mw,77.1185
rovuma_bse,setup_slack_ns,0.940729
rovuma_bse,synth_cells,81352
rovuma_bse,timed_endpoints,63277
rovuma_bse,wire_length_um,9.34894e+06
rovuma_bse_160,bench_slots_per_step,384
rovuma_bse_160,bench_step_cycles,656
rovuma_bse_160,bench_window_end_ns,245372
rovuma_bse_160,bench_window_start_ns,200372
rovuma_bse_160,cell_area_um2,1.82166e+06
rovuma_bse_160,core_area_um2,4.7186e+06
rovuma_bse_160,die_area_um2,4.94517e+06
rovuma_bse_160,excepted_endpoints,526
rovuma_bse_160,exceptions,38
rovuma_bse_160,hold_slack_ns,0.094527
rovuma_bse_160,max_delays_ns,11.5
rovuma_bse_160,period_ns,6.25
rovuma_bse_160,power_mw,85.6046
rovuma_bse_160,setup_slack_ns,0.26753
rovuma_bse_160,synth_cells,81352
rovuma_bse_160,timed_endpoints,63277
rovuma_bse_160,wire_length_um,9.34894e+06
rovuma_bse_448,bench_slots_per_step,448
rovuma_bse_448,bench_step_cycles,654
rovuma_bse_448,bench_window_end_ns,271003
rovuma_bse_448,bench_window_start_ns,226003
rovuma_bse_448,cell_area_um2,2.0647e+06
rovuma_bse_448,core_area_um2,5.39639e+06
rovuma_bse_448,die_area_um2,5.6385e+06
rovuma_bse_448,excepted_endpoints,526
rovuma_bse_448,exceptions,38
rovuma_bse_448,hold_slack_ns,0.091062
rovuma_bse_448,max_delays_ns,11.5
rovuma_bse_448,period_ns,6.25
rovuma_bse_448,power_mw,98.3372
rovuma_bse_448,setup_slack_ns,0.177867
rovuma_bse_448,synth_cells,93186
rovuma_bse_448,timed_endpoints,70903
rovuma_bse_448,wire_length_um,1.06154e+07

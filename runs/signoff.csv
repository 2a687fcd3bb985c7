name,figure,value
rovuma_bse,bench_slots_per_step,384
rovuma_bse,bench_step_cycles,656
rovuma_bse,bench_window_end_ns,272722
rovuma_bse,bench_window_start_ns,222725
rovuma_bse,cell_area_um2,1.82243e+06
rovuma_bse,core_area_um2,4.7186e+06
rovuma_bse,die_area_um2,4.94517e+06
rovuma_bse,excepted_endpoints,532
rovuma_bse,exceptions,42
rovuma_bse,hold_slack_ns,0.063571
rovuma_bse,max_delays_ns,14.5
rovuma_bse,period_ns,6.944
rovuma_bse,power_mw,77.3566
rovuma_bse,setup_slack_ns,1.02775
rovuma_bse,synth_cells,81404
rovuma_bse,timed_endpoints,63304
rovuma_bse,wire_length_um,9.31893e+06
rovuma_bse_160,bench_slots_per_step,384
rovuma_bse_160,bench_step_cycles,656
rovuma_bse_160,bench_window_end_ns,245491
rovuma_bse_160,bench_window_start_ns,200491
rovuma_bse_160,cell_area_um2,1.82243e+06
rovuma_bse_160,core_area_um2,4.7186e+06
rovuma_bse_160,die_area_um2,4.94517e+06
rovuma_bse_160,excepted_endpoints,532
rovuma_bse_160,exceptions,42
rovuma_bse_160,hold_slack_ns,0.063571
rovuma_bse_160,max_delays_ns,14.5
rovuma_bse_160,period_ns,6.25
rovuma_bse_160,power_mw,85.8668
rovuma_bse_160,setup_slack_ns,0.354553
rovuma_bse_160,synth_cells,81404
rovuma_bse_160,timed_endpoints,63304
rovuma_bse_160,wire_length_um,9.31893e+06
rovuma_bse_448,bench_slots_per_step,448
rovuma_bse_448,bench_step_cycles,653
rovuma_bse_448,bench_window_end_ns,271122
rovuma_bse_448,bench_window_start_ns,226122
rovuma_bse_448,cell_area_um2,2.06269e+06
rovuma_bse_448,core_area_um2,5.39639e+06
rovuma_bse_448,die_area_um2,5.6385e+06
rovuma_bse_448,excepted_endpoints,532
rovuma_bse_448,exceptions,42
rovuma_bse_448,hold_slack_ns,0.093299
rovuma_bse_448,max_delays_ns,14.5
rovuma_bse_448,period_ns,6.25
rovuma_bse_448,power_mw,98.4749
rovuma_bse_448,setup_slack_ns,0.253455
rovuma_bse_448,synth_cells,93154
rovuma_bse_448,timed_endpoints,70894
rovuma_bse_448,wire_length_um,1.02681e+07

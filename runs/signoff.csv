name,figure,value
rovuma_bse,bench_slots_per_step,384
rovuma_bse,bench_step_cycles,653
rovuma_bse,bench_window_end_ns,272430
rovuma_bse,bench_window_start_ns,222434
rovuma_bse,cell_area_um2,1.82008e+06
rovuma_bse,core_area_um2,4.7186e+06
rovuma_bse,die_area_um2,4.94517e+06
rovuma_bse,excepted_endpoints,530
rovuma_bse,exceptions,38
rovuma_bse,hold_slack_ns,0.092343
rovuma_bse,max_delays_ns,11.5
rovuma_bse,period_ns,6.944
rovuma_bse,power_mw,77.0973
rovuma_bse,setup_slack_ns,0.82579
rovuma_bse,synth_cells,81454
rovuma_bse,timed_endpoints,63271
rovuma_bse,wire_length_um,9.29728e+06
rovuma_bse_160,bench_slots_per_step,384
rovuma_bse_160,bench_step_cycles,656
rovuma_bse_160,bench_window_end_ns,245322
rovuma_bse_160,bench_window_start_ns,200322
rovuma_bse_160,cell_area_um2,1.82008e+06
rovuma_bse_160,core_area_um2,4.7186e+06
rovuma_bse_160,die_area_um2,4.94517e+06
rovuma_bse_160,excepted_endpoints,530
rovuma_bse_160,exceptions,38
rovuma_bse_160,hold_slack_ns,0.092343
rovuma_bse_160,max_delays_ns,11.5
rovuma_bse_160,period_ns,6.25
rovuma_bse_160,power_mw,85.5814
rovuma_bse_160,setup_slack_ns,0.15259
rovuma_bse_160,synth_cells,81454
rovuma_bse_160,timed_endpoints,63271
rovuma_bse_160,wire_length_um,9.29728e+06
rovuma_bse_448,bench_slots_per_step,448
rovuma_bse_448,bench_step_cycles,654
rovuma_bse_448,bench_window_end_ns,270953
rovuma_bse_448,bench_window_start_ns,225953
rovuma_bse_448,cell_area_um2,2.05885e+06
rovuma_bse_448,core_area_um2,5.39639e+06
rovuma_bse_448,die_area_um2,5.6385e+06
rovuma_bse_448,excepted_endpoints,530
rovuma_bse_448,exceptions,38
rovuma_bse_448,hold_slack_ns,0.08946
rovuma_bse_448,max_delays_ns,11.5
rovuma_bse_448,period_ns,6.25
rovuma_bse_448,power_mw,98.358
rovuma_bse_448,setup_slack_ns,0.271343
rovuma_bse_448,synth_cells,93076
rovuma_bse_448,timed_endpoints,70859
rovuma_bse_448,wire_length_um,1.0202e+07

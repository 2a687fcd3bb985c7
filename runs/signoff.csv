name,figure,value
rovuma_bse,bench_slots_per_step,384
rovuma_bse,bench_step_cycles,653
rovuma_bse,cell_area_um2,1.86718e+06
rovuma_bse,core_area_um2,4.7186e+06
rovuma_bse,die_area_um2,4.94517e+06
rovuma_bse,excepted_endpoints,530
rovuma_bse,exceptions,38
rovuma_bse,hold_slack_ns,0.065312
rovuma_bse,max_delays_ns,6
rovuma_bse,period_ns,6.944
rovuma_bse,power_mw,72.6475
rovuma_bse,setup_slack_ns,0.304516
rovuma_bse,synth_cells,80876
rovuma_bse,timed_endpoints,62773
rovuma_bse,wire_length_um,8.96896e+06

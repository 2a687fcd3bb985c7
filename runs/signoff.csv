name,figure,value
rovuma_bse,bench_slots_per_step,384
rovuma_bse,bench_step_cycles,653
rovuma_bse,bench_window_end_ns,272430
rovuma_bse,bench_window_start_ns,222434
rovuma_bse,cell_area_um2,1.8046e+06
rovuma_bse,core_area_um2,4.7186e+06
rovuma_bse,die_area_um2,4.94517e+06
rovuma_bse,excepted_endpoints,530
rovuma_bse,exceptions,38
rovuma_bse,hold_slack_ns,0.090048
rovuma_bse,max_delays_ns,6
rovuma_bse,period_ns,6.944
rovuma_bse,power_mw,77.5256
rovuma_bse,setup_slack_ns,0.475266
rovuma_bse,synth_cells,81000
rovuma_bse,timed_endpoints,62989
rovuma_bse,wire_length_um,9.24799e+06
rovuma_bse-eco1,bench_slots_per_step,384
rovuma_bse-eco1,bench_step_cycles,653
rovuma_bse-eco1,bench_window_end_ns,272430
rovuma_bse-eco1,bench_window_start_ns,222434
rovuma_bse-eco1,cell_area_um2,1.8046e+06
rovuma_bse-eco1,core_area_um2,4.7186e+06
rovuma_bse-eco1,die_area_um2,4.94517e+06
rovuma_bse-eco1,excepted_endpoints,530
rovuma_bse-eco1,exceptions,38
rovuma_bse-eco1,hold_slack_ns,0.090048
rovuma_bse-eco1,max_delays_ns,6
rovuma_bse-eco1,period_ns,6.944
rovuma_bse-eco1,power_mw,77.5275
rovuma_bse-eco1,setup_slack_ns,0.22311
rovuma_bse-eco1,synth_cells,81125
rovuma_bse-eco1,timed_endpoints,62994
rovuma_bse-eco1,wire_length_um,9.25568e+06
rovuma_bse-eco2,bench_slots_per_step,384
rovuma_bse-eco2,bench_step_cycles,653
rovuma_bse-eco2,bench_window_end_ns,272430
rovuma_bse-eco2,bench_window_start_ns,222434
rovuma_bse-eco2,cell_area_um2,1.8046e+06
rovuma_bse-eco2,core_area_um2,4.7186e+06
rovuma_bse-eco2,die_area_um2,4.94517e+06
rovuma_bse-eco2,excepted_endpoints,530
rovuma_bse-eco2,exceptions,38
rovuma_bse-eco2,hold_slack_ns,0.090048
rovuma_bse-eco2,max_delays_ns,6
rovuma_bse-eco2,period_ns,6.944
rovuma_bse-eco2,power_mw,77.5263
rovuma_bse-eco2,setup_slack_ns,0.475078
rovuma_bse-eco2,synth_cells,81125
rovuma_bse-eco2,timed_endpoints,62996
rovuma_bse-eco2,wire_length_um,9.2585e+06

# Rovuma-BSE 448, the derivative of seven lanes at 160 MHz: the specification's limits for the level rovuma_bse_448
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the requirements' estimate scaled to seven lanes (31,000 x 448 / 384 = 36,167 cells)
cells = 72300

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 160 MHz (720 x 222.2 kHz step rate, a 4.5 us step)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

# fabric clock, 100 MHz, asynchronous to clk_core
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# west edge, host link on clk_fab
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# west edge, step strobe from the timebase on clk_core
[[timing.port]]
name = "step_strobe"
modes = ["func"]
input_ns = [0.0, 3.5]

# east edge, DAC channel sequencer stream on clk_core
[[timing.port]]
name = "dac_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# every slot and the solve within one 720-cycle step
[[goal]]
figure = "bench_step_cycles"
max = 720

[[goal]]
figure = "bench_slots_per_step"
min = 448

# die area goal added once the outline is fixed from the seven-lane scan netlist (W = 1.3 H, 46%)

# ------------------------------------------------------------------
# flow.sdc  layout constraints of the 160 MHz part, test controls free
# ------------------------------------------------------------------
set test_controls_free 1
source [file join [file dirname [info script]] func_160.sdc]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# scan_en and scan_mode settle long before the tester pulses a clock, so
# they have no budget against either clock. The bound gives scan_en its
# buffer tree and keeps both within a functional cycle of every pin.
set test_ports [get_ports {scan_en scan_mode}]
set_input_delay  0.0          {*}$core_edge $test_ports
set_max_delay  $crossing_ns -ignore_clock_latency -from $test_ports
set_false_path -hold                              -from $test_ports

# ------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------
# Shift mode gives scan_in[*] a minimum delay of 0 from the mean clk_core
# arrival, where the functional constraints leave their hold out. A chain's
# first flop on a late gated tree then misses hold from its port (-0.044 ns
# at the slow corner, run C4), so the flow times hold from these inputs
# against the same budget and repairs it.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]

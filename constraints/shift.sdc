# ------------------------------------------------------------------
# shift.sdc  scan shift mode constraints of rovuma_bse
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# The tester drives both clock pins from its 25 MHz shift clock in phase,
# so the two clocks are timed together and a lockup latch covers each
# passage of a chain from one to the other.
create_clock -name clk_core -period 40.0 -waveform {0 20.0} [get_ports clk_core]
create_clock -name clk_fab  -period 40.0 -waveform {0 20.0} [get_ports clk_fab]

set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fab}]

# ------------------------------------------------------------------
# Test controls and resets
# ------------------------------------------------------------------
# Shift selects every scan data pin, opens every clock gate and hands the
# reset pins straight to the registers. The tester holds both resets
# released while it shifts, so no register is cleared in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fab_n]

# ------------------------------------------------------------------
# Drive, load, derates and design rules
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------
# Port budgets at the mean clock arrival
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set fab_edge  [at_mean_arrival clk_fab]

# Scan chains, south edge. Both clocks come from the one shift clock in
# phase, so the scan buses count from clk_core in whichever domain a
# chain starts or ends.
set_input_delay  {*}$core_edge -max 8.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets, so the pin registers and their
# wires stay checked in this mode as well.
set host_inputs  [get_ports {host_in_tdata[*] host_in_tvalid host_in_tlast host_out_tready}]
set host_outputs [get_ports {host_out_tdata[*] host_out_tvalid host_out_tlast host_in_tready}]
set_input_delay  {*}$fab_edge  -max 4.5 $host_inputs
set_input_delay  {*}$fab_edge  -min 0.0 $host_inputs
set_output_delay {*}$fab_edge  -max 4.5 $host_outputs
set_output_delay {*}$fab_edge  -min 0.0 $host_outputs

set_input_delay  {*}$core_edge -max 3.5 [get_ports step_strobe]
set_input_delay  {*}$core_edge -min 0.0 [get_ports step_strobe]

set dac_inputs  [get_ports dac_tready]
set dac_outputs [get_ports {dac_tdata[*] dac_tvalid dac_tlast}]
set_input_delay  {*}$core_edge -max 2.8 $dac_inputs
set_input_delay  {*}$core_edge -min 0.0 $dac_inputs
set_output_delay {*}$core_edge -max 2.8 $dac_outputs
set_output_delay {*}$core_edge -min 0.0 $dac_outputs

# ------------------------------------------------------------------
# Crossings between clk_fab and clk_core
# ------------------------------------------------------------------
# Registers by their path in the RTL, in a hierarchical or a flat netlist
proc rtl_registers {path {except ""}} {
    set filter "full_name =~ $path"
    if {$except ne ""} {
        append filter " && full_name !~ $except"
    }
    get_cells -hierarchical -filter $filter *
}

set crossing_ns 6.0
# The Gray pointers' bound also leaves room for the spread of their launch
# clocks and the derate of the divergent tree, about 0.55 ns together at
# the slow corner, inside the 6.25 ns period of the faster part
set pointer_ns  5.5

# Receive FIFO, written in clk_fab and read in clk_core
set rx_write_gray  [rtl_registers *rx_fifo?write_gray* *write_gray_sync*]
set rx_read_gray   [rtl_registers *rx_fifo?read_gray*  *read_gray_sync*]
set rx_write_first [rtl_registers *rx_fifo?write_gray_sync?stage1*]
set rx_read_first  [rtl_registers *rx_fifo?read_gray_sync?stage1*]
set rx_words       [rtl_registers *rx_fifo?storage*entry* *entry_gate*]

# Transmit FIFO, written in clk_core and read in clk_fab
set tx_write_gray  [rtl_registers *tx_fifo?write_gray* *write_gray_sync*]
set tx_read_gray   [rtl_registers *tx_fifo?read_gray*  *read_gray_sync*]
set tx_write_first [rtl_registers *tx_fifo?write_gray_sync?stage1*]
set tx_read_first  [rtl_registers *tx_fifo?read_gray_sync?stage1*]
set tx_words       [rtl_registers *tx_fifo?storage*entry* *entry_gate*]

# The clocks are in phase here, but every register takes its scan data
# pin, so nothing is captured across the host FIFOs. They keep their
# functional bound, and hold is not checked on them.
set_max_delay  $pointer_ns  -ignore_clock_latency -from $rx_write_gray -to $rx_write_first
set_max_delay  $pointer_ns  -ignore_clock_latency -from $rx_read_gray  -to $rx_read_first
set_max_delay  $pointer_ns  -ignore_clock_latency -from $tx_write_gray -to $tx_write_first
set_max_delay  $pointer_ns  -ignore_clock_latency -from $tx_read_gray  -to $tx_read_first
set_false_path -hold                              -from $rx_write_gray -to $rx_write_first
set_false_path -hold                              -from $rx_read_gray  -to $rx_read_first
set_false_path -hold                              -from $tx_write_gray -to $tx_write_first
set_false_path -hold                              -from $tx_read_gray  -to $tx_read_first

# FIFO words into the other domain, likewise
set_max_delay  $crossing_ns -ignore_clock_latency -from $rx_words -to [all_registers -clock clk_core]
set_max_delay  $crossing_ns -ignore_clock_latency -from $tx_words -to [all_registers -clock clk_fab]
set_false_path -hold                              -from $rx_words -to [all_registers -clock clk_core]
set_false_path -hold                              -from $tx_words -to [all_registers -clock clk_fab]

# Reset synchronizers into the other domain, likewise
set reset_crossing_ns 3.0
set reset_launch [concat \
    [rtl_registers *host_link?core_reset_sync?stage2*] \
    [rtl_registers *host_link?fab_reset_sync?stage2*] \
    [rtl_registers *host_link?link_rst_n*]]
set reset_capture [concat \
    [rtl_registers *core_reset?reset_sync?stage1*] \
    [rtl_registers *host_link?fab_reset_seen_sync?stage1*] \
    [rtl_registers *host_link?link_reset_sync?stage1*]]
set_max_delay  $reset_crossing_ns -ignore_clock_latency -from $reset_launch -to $reset_capture
set_false_path -hold                                    -from $reset_launch -to $reset_capture

# ------------------------------------------------------------------
# func.sdc  functional mode constraints of rovuma_bse
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# The part's own file sets the clk_core period and setup uncertainty and
# then reads this one, so that both parts share every other constraint.
if {![info exists core_period_ns] || ![info exists core_setup_uncertainty_ns]} {
    error "func.sdc: read constraints/func_144.sdc or constraints/func_160.sdc, which set the clk_core period"
}
create_clock -name clk_core -period $core_period_ns -waveform [list 0 [expr {$core_period_ns / 2.0}]] [get_ports clk_core]
create_clock -name clk_fab  -period 10.000 -waveform {0 5.000} [get_ports clk_fab]

set_clock_uncertainty -setup $core_setup_uncertainty_ns [get_clocks clk_core]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3000 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_fab]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# The layout's own constraints read this file with the test controls
# free, so that the shift paths get hold repair as well.
if {![info exists test_controls_free]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Drive, load, derates and design rules
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Slew limit well inside the cells' 2.5 ns tables, so that edges stay a
# small part of the period; the SRAM inputs keep their own 0.595 ns.
set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------
# Port budgets at the mean clock arrival
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Host link, west edge, clk_fab
set fab_edge [at_mean_arrival clk_fab]
set host_inputs  [get_ports {host_in_tdata[*] host_in_tvalid host_in_tlast host_out_tready}]
set host_outputs [get_ports {host_out_tdata[*] host_out_tvalid host_out_tlast host_in_tready}]
set_input_delay  {*}$fab_edge -max 4.5 $host_inputs
set_input_delay  {*}$fab_edge -min 0.0 $host_inputs
set_output_delay {*}$fab_edge -max 4.5 $host_outputs
set_output_delay {*}$fab_edge -min 0.0 $host_outputs

# Step strobe from the timebase, west edge, clk_core
set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 3.5 [get_ports step_strobe]
set_input_delay  {*}$core_edge -min 0.0 [get_ports step_strobe]

# DAC stream, east edge, clk_core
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

# The Gray pointers change one bit per transfer, so only their skew into
# the first synchronizer stage matters. It is bounded below the faster
# period without the clock trees, and hold has no meaning between clocks
# without a fixed phase.
set_max_delay  $pointer_ns  -ignore_clock_latency -from $rx_write_gray -to $rx_write_first
set_max_delay  $pointer_ns  -ignore_clock_latency -from $rx_read_gray  -to $rx_read_first
set_max_delay  $pointer_ns  -ignore_clock_latency -from $tx_write_gray -to $tx_write_first
set_max_delay  $pointer_ns  -ignore_clock_latency -from $tx_read_gray  -to $tx_read_first
set_false_path -hold                              -from $rx_write_gray -to $rx_write_first
set_false_path -hold                              -from $rx_read_gray  -to $rx_read_first
set_false_path -hold                              -from $tx_write_gray -to $tx_write_first
set_false_path -hold                              -from $tx_read_gray  -to $tx_read_first

# A FIFO word is read at least two synchronizer stages after its write,
# so its read path into the other domain takes the same bound.
set_max_delay  $crossing_ns -ignore_clock_latency -from $rx_words -to [all_registers -clock clk_core]
set_max_delay  $crossing_ns -ignore_clock_latency -from $tx_words -to [all_registers -clock clk_fab]
set_false_path -hold                              -from $rx_words -to [all_registers -clock clk_core]
set_false_path -hold                              -from $tx_words -to [all_registers -clock clk_fab]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Both resets are asynchronous to both clocks. Each reaches only the data
# pin of the first stage of its clk_fab synchronizer. The bound keeps
# the wires short, and hold has no meaning between unrelated clocks.
# The input delay only gives the timer a clock to start from, since the
# bound replaces its setup check.
set reset_ports [get_ports {rst_core_n rst_fab_n}]
set_input_delay  0.0          {*}$fab_edge  $reset_ports
set_max_delay  $crossing_ns -ignore_clock_latency -from $reset_ports
set_false_path -hold                              -from $reset_ports

# Both resets pass from their clk_fab synchronizers into clk_core, and the
# link reset returns into clk_fab, each into a synchronizer's first stage.
# The tighter bound keeps a reset that clears the receive FIFO's write
# pointer less than one clk_core cycle behind that pointer, so the read
# gating takes the reset first (Rovuma-BSE interface, section 9.1).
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

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# The tester drives scan_in and reads scan_out only in shift mode, which
# has its own constraints. Here scan_en is 0, so scan_in reaches only
# scan data pins that are not selected, and scan_out is read by nobody.
# They are bounded like the resets, which keeps their wires short.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  0.0          {*}$core_edge $scan_inputs
set_output_delay 0.0          {*}$core_edge $scan_outputs
set_max_delay  $crossing_ns -ignore_clock_latency -from $scan_inputs
set_max_delay  $crossing_ns -ignore_clock_latency -to   $scan_outputs
set_false_path -hold                              -from $scan_inputs
set_false_path -hold                              -to   $scan_outputs

# A lockup latch joins a chain that passes from one clock to the other.
# Its output goes only to the scan data pin of the next flop, which is
# not selected while scan_en is 0, so it takes the bound of a crossing.
set lockup_latches [all_registers -level_sensitive -cells]
if {[llength $lockup_latches]} {
    set_max_delay  $crossing_ns -ignore_clock_latency -from $lockup_latches
    set_false_path -hold                              -from $lockup_latches
}

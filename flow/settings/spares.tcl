# ------------------------------------------------------------------
# spares.tcl  spare cell clusters, mix and ties
# ------------------------------------------------------------------

set spare_prefix      spare

# Clusters by placement region, named as in the floorplan: each lane takes
# two along its band and the spine four along its height
set spare_clusters {
    lane_[0-9]+  2
    spine        4
    host_pins    1
    dac_pins     1
}

# Mix of one cluster. Each input is tied to the level at which the slow
# Liberty gives the cell its least leakage. The flop's RESET_B is high, as
# on every flop of the design, whose core reset acts through D.
set spare_mix {
    inv    sg13g2_inv_1      10  {A 0}
    nand2  sg13g2_nand2_1     8  {A 0 B 0}
    nor2   sg13g2_nor2_1      8  {A 1 B 1}
    mux2   sg13g2_mux2_1      4  {A0 0 A1 0 S 0}
    a21o   sg13g2_a21o_1      4  {A1 1 A2 1 B1 1}
    xor2   sg13g2_xor2_1      2  {A 0 B 0}
    buf    sg13g2_buf_2       4  {A 1}
    flop   sg13g2_sdfrbpq_1   4  {D 0 SCD 0 SCE 0 RESET_B 1}
    gate   sg13g2_slgcp_1     1  {GATE 0}
}
set spare_tie_low     sg13g2_tielo
set spare_tie_high    sg13g2_tiehi
# The kit's fanout limit, which binds tie nets too
set spare_tie_fanout  8

# One more cluster beside the clk_fab side of the host FIFOs, aimed at the
# middle of the registers behind these gates
set spare_fab_gates   u_host_link.rx_fifo.storage*.entry_gate.gate

# A cluster takes the emptiest window near its target point
set spare_window      40.0
set spare_search      120.0
set spare_spacing     2.0

# Spare flops are clocked from gates that are enabled once a step or less
# often, so that their clock pins cost next to no power: the step inputs of
# the lanes and the solver, the step and status registers of the sequencer
# and the DAC stream, the exchange's snapshot, the decoder's configuration,
# and the skid stages of the host link and the DAC stream, which load only
# under back-pressure.
set spare_clock_gates {
    u_lane*.lane.current_gate.gate
    u_lane*.lane.bitmap_gate.gate
    u_solver.current_bank*.current_gate.gate
    u_sequencer.step_gate.gate
    u_sequencer.overrun_gate.gate
    u_exchange.snapshot_gate.gate
    u_decoder.ambient_gate.gate
    u_decoder.bleed_gate.gate
    u_decoder.errors_gate.gate
    u_decoder.load_gate.gate
    u_host_link.in_skid1_gate.gate
    u_host_link.rx_fifo.storage*.entry_gate.gate
    u_host_link.out_skid_gate.gate
    u_dac_stream.dropped_gate.gate
    u_dac_stream.skid_gate.gate
}

# ------------------------------------------------------------------
# cts.tcl  clock tree cells, structure and clusters
# ------------------------------------------------------------------

set clock_gate_cell   sg13g2_slgcp_1

# Trunk, taps and branches of clk_core. At 700 um the north and south arms
# take one buffer each.
set trunk_buffer      sg13g2_buf_16
set trunk_step        700
set region_parts      1
# A tap for each row of paired west and east tiles, or for each tile where
# the derivative's columns hold four and three tiles that do not line up
set clock_taps        [expr {$design_top eq "rovuma_bse_448" ? "tiles" : "rows"}]

# A gate is copied for each further region that holds at least this many of
# its registers (run K5)
set clone_sinks       8

# The kit's fanout limit of 8 binds every clock net
set cluster_size      8

# Three levels below each gate, each cell sized by its estimated load in fF
# (bound and cell pairs) from the input pins and the wire of its span. A
# group over the last bound is halved. The bounds keep the clock-pin slew
# at typical below half the sign-off limit, and make short and full groups
# about equally slow at the slow corner.
set leaf_sizes        {20 sg13g2_buf_1 50 sg13g2_buf_2 100 sg13g2_buf_4 150 sg13g2_buf_8}
set middle_sizes      {25 sg13g2_buf_2 90 sg13g2_buf_4 400 sg13g2_buf_8}
set root_sizes        {25 sg13g2_buf_4 100 sg13g2_buf_8 1e9 sg13g2_buf_16}

# clk_fab reaches from the west pins to the receive FIFO in the spine, so
# its cells are one size stronger for the same load
set fab_leaf_sizes    {15 sg13g2_buf_1 30 sg13g2_buf_2 70 sg13g2_buf_4 120 sg13g2_buf_8}
set fab_middle_sizes  {20 sg13g2_buf_4 250 sg13g2_buf_8}
set fab_root_sizes    {15 sg13g2_buf_4 60 sg13g2_buf_8 1e9 sg13g2_buf_16}
set region_sizes      {1e9 sg13g2_buf_8}
set wire_cap          0.2
set wire_factor       1.5
set input_caps {
    sg13g2_buf_1    2.1
    sg13g2_buf_2    2.5
    sg13g2_buf_4    3.5
    sg13g2_buf_8    8.0
    sg13g2_buf_16   15.9
    sg13g2_slgcp_1  4.6
    default         3.0
}

# Free registers behind a buffer in a gate's place. sg13g2_buf_1 into a gate
# root is within 0.03 ns of the clock gate at the slow corner.
set free_buffer       sg13g2_buf_1

# Branches that reach their gates early take buffers in series
set balance_buffer    sg13g2_buf_2
set balance_step      0.17
set balance_margin    0.05

# Subtrees that reach their registers early take buffers ahead of their root
set pad_buffer        sg13g2_buf_1
set pad_step          0.18
set pad_percentile    0.9

# SRAM clock pins on the register tree
# Free registers within the radius of an SRAM's clock pin set its reference
# arrival, or the nearest few where none is near: at 6.25 ns placement drew
# every free register of a lane more than 300 um from its SRAM's clock pin
set sram_clock_radius 150.0
set sram_clock_peers  8
# A lane's free registers, and so its free leaf buffers, may all sit more
# than 300 um from the SRAM's clock pin (lane 0 of the first 2.0 RTL)
set sram_branch_radius 450.0
set sram_clock_lead   0.8

# ------------------------------------------------------------------
# cts.tcl  clock tree cells, structure and clusters
# ------------------------------------------------------------------

# The tree builder's cells stop at sg13g2_buf_8: with sg13g2_buf_16 in the
# gated trees the clock tree took 0.9 mW more in the power window (run K5)
set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8}
set clock_gate_cell   sg13g2_slgcp_1

# Root of each tree below a clock gate. A gate drives an sg13g2_buf_16 0.27 ns
# late at the slow corner, and the deepest gated trees set the insertion
# delay (run K1).
set clock_root_buffer sg13g2_buf_8

# Trunk, taps and branches of clk_core. At 700 um the north and south arms
# take one buffer each.
set trunk_buffer      sg13g2_buf_16
set trunk_step        700
set region_parts      1
set region_buffer     sg13g2_buf_8

# A gate is copied for each further region that holds at least this many of
# its registers (run K5)
set clone_sinks       8

# Leaves on buf_4 take 1.7 mW less clock power on the workload than on
# buf_8 (run W3). Clusters of 200 um fill the leaves of the small gated
# trees, for 450 fewer buffers than at 100 um (run K5).
set leaf_buffer       sg13g2_buf_4
set cluster_size      8
set cluster_diameter  200
set max_skew          0.15

# SRAM clock pins on the register tree
set sram_clock_radius 150.0
set sram_branch_radius 300.0
set sram_clock_lead   0.25

# ------------------------------------------------------------------
# cts.tcl  clock tree cells and clusters
# ------------------------------------------------------------------

set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# Leaves on buf_4 take 1.7 mW less clock power on the workload than on
# buf_8, for 935 more buffers and 619 fewer hold cells (run W3)
set leaf_buffer       sg13g2_buf_4
set cluster_size      8
set cluster_diameter  100
set max_skew          0.15

# SRAM clock pins on the register tree
set sram_clock_radius 150.0
set sram_branch_radius 300.0
set sram_clock_lead   0.25

# ------------------------------------------------------------------
# scan.tcl  scan chains, twins and scan_en tree
# ------------------------------------------------------------------

set scan_chain_count  8
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_master     sg13g2_dllrq_1
set tie_high_master   sg13g2_tiehi
set scan_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_fanout       8
set scan_strip_height 60.0

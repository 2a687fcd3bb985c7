# ------------------------------------------------------------------
# kit.tcl  kit, libraries and cells of the flow
# ------------------------------------------------------------------

# rovuma_bse, or the derivative rovuma_bse_448 of the same RTL
set design_top        [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "rovuma_bse"}]
set platform_dir      $::env(PLATFORM_DIR)
set build_dir         $::env(FLOW_BUILD)
set sram_master       RM_IHPSG13_1P_256x64_c2_bm_bist
set site_name         CoreSite

set tech_lef          $::env(TECH_LEF)
set cell_lef          $::env(CELL_LEF)
set sram_lef          $::env(SRAM_LEF)
set lib_files(slow)   [list $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)]
set lib_files(fast)   [list $::env(CELL_LIB_FAST) $::env(SRAM_LIB_FAST)]
set corners           [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
set flow_sdc          $::env(FLOW_SDC)

set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
    sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1
}

# Routing layers and the tracks on the cells' grid
set signal_layers     Metal2-TopMetal1
set clock_layers      Metal2-TopMetal1
set track_pitch_x     0.48
set track_pitch_y     0.42

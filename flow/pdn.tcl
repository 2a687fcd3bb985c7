# ------------------------------------------------------------------
# pdn.tcl  power grid of rovuma_bse and its SRAMs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $::env(STAGE_INPUT)

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid: Metal1 rails, TopMetal1 straps as the block's pins
# ------------------------------------------------------------------
# Metal5 straps over the rows left the rails between them unconnected in
# the spine (PDN-0179), so Metal5 carries supply over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset $top1_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid: Metal5 straps across the Metal4 supply pins
# ------------------------------------------------------------------
# VDD! covers the lowest 38.8 um of the macro and VDDARRAY! the rest, so
# the pitch of 20 um puts two VDD straps over each of them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_3_pdn

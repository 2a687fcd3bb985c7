# ------------------------------------------------------------------
# floorplan.tcl  outline, tiles, regions and pins
# ------------------------------------------------------------------

# The outline is fixed at RTL freeze from the measured area of the scan
# netlist's cells and the SRAMs. "measured" recomputes it from the
# netlist (trial lane counts), "estimate" takes the plan's first estimate.
# The derivative's area is that of its seven-lane scan netlist (run T7).
set outline_basis     [expr {[info exists ::env(OUTLINE_BASIS)] ? $::env(OUTLINE_BASIS) : "frozen"}]
set frozen_area       [expr {$design_top eq "rovuma_bse_448" ? 2484508.0 : 2168156.0}]
set planned_area      1293600.0
set utilization       0.46
set aspect            1.3
set margin_y          22.68
set margin_x          [expr {$aspect * $margin_y}]

set halo_pin_edge     20.0
set halo_other        10.0
set spine_min_width   250.0

# Lane tiles, west column R0 and east column MY
set west_orientation       R0
set east_orientation       MY

# Instance paths, by module instance of the top
set lane_pattern      {u_lane\[%d\]}
set host_pattern      {u_host_link}
set dac_pattern       {u_dac_stream}
set spine_patterns    {u_sequencer u_exchange u_solver u_decoder}
set sync_pattern      {*sync*}

# Region fills and free rows
set pin_region_density 0.50
set sram_strip_density 0.50
set free_end_min      60.0
set spine_channel     40.0

# The derivative's four west tiles leave bands that a lane would fill to
# about 0.8, so its lane regions are sized for the fill of the engine's
# lanes instead, and the west ones run on into the spine
set lane_fill         [expr {$design_top eq "rovuma_bse_448" ? 0.54 : ""}]

# The derivative's port regions hold the paths from its signal pins to
# their first registers, the top level's included, in slices of rows beside
# the pins, so that every port register stays within the distance of its
# timing budget. A slice stays lower than a spare cluster's window, which
# may then reach into the next one.
set port_slice        [expr {$design_top eq "rovuma_bse_448" ? 38.0 : ""}]

# Free rows under the strip for the SRAM input hold buffers
set hold_channel      15.12


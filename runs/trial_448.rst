=================================================================
Runs T7, N1 and V4: the seven-lane derivative, first layout
=================================================================

1 Purpose
=========

Run T7 is the trial synthesis and placement of Rovuma-BSE 448 (the RTL of
release 2.0 with the define ROVUMA_BSE_448, commit f5f227e), from which the
plan of the specification, section 21, takes its outline, regions and
budgets. Run N1 is the first full layout of the derivative on that plan
(flow of commit e7dd541, `make LANES=7 finish`), and run V4 the sign-off
command's layout and timing checks of the rovuma_bse_448 configuration on
N1, without the bench, coverage, mutant, gate-level, power and IR checks,
whose bench was not ready. The outline was frozen afterwards at the area
that T7 measured (commit f7b82f6); a rebuild from that commit gave N1's
final DEF byte for byte (md5 2c97775f).

2 Size and outline
==================

Synthesis at 6.25 ns gave 93,083 cells, 17,004 of them registers, and
2,237,339 um2 with the seven SRAMs; its estimate of the layout missed the
clock by 0.37 ns. The floorplan script measured the scan netlist's cells
at 1,832,245 um2 and the SRAMs at 652,264 um2, and set a core of
2,648.64 x 2,037.42 um (539 rows of 5,518 sites) at 46.0%, W/H 1.2998, in a
die of 2,707.20 x 2,082.78 um. The floorplan check passed 10 of 10 on the
placed and the final DEF.

The lane regions were sized for a fill of 0.54. The table below lists the
regions' fill as the floorplan script computes it and the placed density.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Region
     - Box (um)
     - Fill at the floorplan
     - Placed density
   * - lane_0
     - 89.3 to 1,154.9 in x, 1,549.8 to 1,828.4 in y
     - 0.54
     - 0.56
   * - lane_1
     - 150.2 to 1,230.2, 1,043.3 to 1,318.1
     - 0.54
     - 0.57
   * - lane_2
     - 89.3 to 1,154.9, 533.0 to 811.6
     - 0.54
     - 0.56
   * - lane_3
     - 89.3 to 1,154.9, 22.7 to 301.3
     - 0.54
     - 0.55
   * - lane_4
     - 1,873.4 to 2,535.4, 1,379.7 to 1,828.4
     - 0.54
     - 0.56
   * - lane_5
     - 1,873.4 to 2,540.6, 703.1 to 1,148.0
     - 0.54
     - 0.57
   * - lane_6
     - 1,873.4 to 2,535.4, 22.7 to 471.4
     - 0.54
     - 0.56
   * - spine
     - 1,270.2 to 1,833.4 over the core's height, with 7 more boxes
     - 0.33
     - 0.36

The spine keeps 1,039.7 um between the SRAM columns and 643.2 um beside
the west bands. Port registers lie within their budget distances
(specification, section 21.4): host_in 113.2 um and host_out 120.7 um of
200 um, step_strobe 73.3 um, the DAC outputs 89.6 um and dac_tready
80.7 um of 100 um.

3 Paths at placement
====================

The placed database (3_4_place, ideal clocks, slow corner, func at
6.25 ns) has a worst setup slack of +0.232 ns and no negative slack; M4
had +0.166 ns at the same stage. All of the worst 100 endpoints are SRAM
reads into the capture registers, which the SRAM clock lead relieves once
the tree is built. The groups below are counted over the worst 5,000
endpoints of each path group (`make LANES=7 paths-placed`).

.. code-block:: text

   group                    endpoints    worst     < 0.1  worst path
   sram>u_lane                   1778    0.232         0  u_lane[6].lane.memory.macro/A_DOUT[51] -> u_lane[6].lane.state_capture[51]
   u_solver>u_solver              148    0.339         0  u_solver.operand_b[5] -> u_solver.product[34]
   u_exchange>u_exchange          311    0.352         0  u_exchange.string_phase[1] -> u_exchange.tree_sum[1][17]
   u_lane>u_lane                 2482    0.363         0  u_lane[5].lane.lane_window[0] -> u_lane[5].lane.terminal_partial[21]
   u_exchange>u_solver             27    0.452         0  u_exchange.vsum[26] -> u_solver.accumulator[63]
   u_decoder>u_solver               7    0.776         0  u_decoder.load_committed[0] -> u_solver.load_negated[24]
   u_decoder>u_lane                44    0.853         0  u_decoder.access_addr[3] -> u_lane[6].lane.memory_enable

The configuration broadcast to the farthest lane (u_decoder to lane 6)
keeps +0.853 ns, so the grown die does not bind it. The global placement
ended at an overflow of 0.142 (M4 0.096), 0.094 after the scan stitch.

4 Layout N1
===========

The clock tree takes one tap per tile, seven in all, at 1,799.3, 1,277.6,
771.1 and 272.2 um for the west tiles and 1,852.2, 1,079.2 and 491.4 um for
the east tiles. After the tree the slow corner read -0.229 ns on placement
parasitics, +0.559 ns after global route and its repair, and +0.271 ns on
the routed, repaired and extracted layout. Global routing left an overflow
of 324 (Metal2 247), all cleared by the detailed router; the final DRC
count of the router is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - N1 (flow)
     - V4 (sign-off command)
     - M4, six lanes
   * - Setup, func, slow
     - +0.271 ns
     - +0.271 ns
     - +0.153 ns
   * - Hold, slow / fast
     - +0.249 / +0.090 ns
     - +0.089 ns (worst)
     - +0.244 / +0.092 ns
   * - Insertion, clk_core slow / fast (own script)
     - 2.528 / 1.112 ns
     - not judged
     - 2.448 / 1.013 ns
   * - Insertion, clk_fab slow / fast (own script)
     - 1.510 / 0.691 ns
     - not judged
     - 1.550 / 0.737 ns
   * - Cells without SRAMs and fill
     - 113,748 (1,197 spare)
     - 88,361 logic cells
     - 99,972
   * - Cell area, SRAMs included
     - 2,711,111 um2
     - 2,711,100 um2 (2,058,800 um2 without SRAMs)
     - 2,379,168 um2

V4 passed all 20 checks that it ran: size, placement, structure, grid,
antenna, equivalence, crossings, macros, parasitics, electrical, slack,
corners, routing, constrained, clocks, sdc, exceptions, DRC, RTL and LVS.
The own checks of the derivative passed on N1 (`make LANES=7 checks
view-checks`): scan shift through eight chains of 2,125 and 2,126 flops,
reset x-check, insertion at both corners within 2.7 ns, the floorplan
check, and the Liberty and pin checks of the views.

The worst endpoint of the layout, lane 2's curve_bin register, reads
+0.271 ns at slow, so the lane paths that cross from the spine's branch to
the lane's branch (design review row RV3-6) hold their budget. Not run in
V4: the bench, coverage, mutants, gate-level simulation, power, IR drop,
faults, the goals and the record, which the derivative's recorded run
covers.

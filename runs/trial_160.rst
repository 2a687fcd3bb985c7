====================================================
Run M1: revision 2 RTL laid out for 6.25 ns, as is
====================================================

1 Purpose
=========

Before any RTL change for the 160 MHz part, the revision 2 RTL (commit
3c3832f) was synthesized, placed, given its clock trees and routed with the
160 MHz constraints: clk_core at 6.25 ns with a setup uncertainty of
0.1875 ns, scan flops, clock gates, 5% OCV and the flow settings of release
1.3. The paths of this layout, M1, decide the RTL changes of the
specification, section 20. Run V1 is the sign-off command's parasitics,
corners, slack, clocks and electrical checks of the rovuma_bse_160
configuration on M1, and run V2 its power check.

2 Size
======

Synthesis at 6.25 ns gave 81,424 cells, 15,118 of them registers, and
1,954,387 um2; its own estimate of the layout missed the clock by 0.44 ns.
The floorplan check measured a starting utilization of 46.1% (2,174,141 um2
of 4,718,601 um2), against 2,168,156 um2 for L4, inside the target of 46%
plus or minus one point. The routed layout holds 100,073 cells without
SRAMs and fill, and 2,374,844 um2 after the route's repair (L4: 2,435,917).

3 Paths
=======

Placement (3_4_place) times the clocks as ideal, so its worst 100 setup
endpoints at slow are all SRAM reads into the capture registers (+0.157 ns),
which the SRAM clock lead of 0.8 ns later relieves. After the clock trees
(4_cts, placement estimates, clocks propagated) the worst endpoint has
+0.226 ns. Routed and extracted, the flow reads +0.054 ns at slow and the
sign-off command the same, +0.054 ns (V1). The table lists the groups of
units whose worst endpoint lies below +0.5 ns in M1, counted over the worst
5,000 endpoints of each path group, beside the same group after the tree.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Group (from, to)
     - 4_cts (ns)
     - Routed (ns)
     - Below +0.10
     - Worst routed path
   * - decoder to lane
     - +0.633
     - +0.054
     - 1
     - ambient_reg[1] to lane 2 interpolation_a[15], 24 stages, 0.17 ns of
       wire across the spine
   * - solver
     - +0.249
     - +0.066
     - 5
     - accumulator[63] to remainder[20] (bus dividend load), 27 stages;
       operand_b[3] to product[34] (+0.068), 29 stages
   * - lane
     - +0.226
     - +0.075
     - 1
     - second_stage2[6] to terminal_partial[21], 29 stages
   * - exchange
     - +0.376
     - +0.080
     - 2
     - resistance_phase to tree_sum[0][17], 27 stages
   * - exchange to solver
     - +0.343
     - +0.089
     - 1
     - vsum[63] to accumulator[62], 30 stages
   * - decoder
     - +0.501
     - +0.375
     - 0
     - beat_data[29] to the packet error counter's clock gate
   * - SRAM read to lane
     - +0.351
     - +0.397
     - 0
     - lane 2 A_DOUT[42] to second_capture[42]

Every other group has at least +0.50 ns, the host, strobe and DAC port
registers included (step_strobe +1.207 ns, dac_tready +1.051 ns). The
decoder's configuration registers lose 0.58 ns from the tree stage to the
routed layout, more than any other group, because their wires cross the
spine to every lane. The solver's worst path is the one-time load of the
bus dividend, not the divider's loop, whose paths from remainder to
remainder have more than +0.10 ns.

Hold was +0.092 ns at fast and +0.250 ns at slow (V1), with 1,118 hold
buffers. The clk_core insertion delay read 2.084 ns at slow.

4 Outcome
=========

The revision 2 RTL misses the setup target of +0.10 ns by 0.046 ns on 10
endpoints in five groups, and meets every other timing target at 6.25 ns.
The specification, section 20, plans a register copy for each of the three
groups where one register drives the path across the spine or to many
loads, and leaves the lane and solver arithmetic to sizing.

5 Layouts M2 and M3
===================

M1's pins were placed by the placer's pull from the new netlist, and the
comparison of its LEF with release 1.4.1's found 150 of the 160 signal pins
moved (300 differences). Layout M2 places every signal pin from a list
generated from layout L4's DEF, so that the LEF pins compare equal; its
timing stayed as M1's, +0.051 ns after the routed repair.

M2's repair on the routed database aimed at +0.05 ns, which left 10
endpoints between +0.05 and +0.10 ns. Layout M3 raised that repair's
setup margin to 0.15 ns and reached +0.122 ns by the flow's extraction, for
11,879 um2 more cell area (0.5%), spent by sizing on the paths of section 3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (flow, 5_4_eco)
     - M1
     - M2
     - M3
   * - Setup at slow (ns)
     - +0.054
     - +0.051
     - +0.122
   * - Hold at fast (ns)
     - +0.093
     - +0.091
     - +0.091
   * - Design area (um2)
     - 2,374,844
     - 2,379,175
     - 2,391,054

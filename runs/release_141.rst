================================================================
Release 1.4.1: the fix on five masks, builds G1 to G5, C8, S11
================================================================

Release 1.4.1 is release 1.4's function (interface revision 2) made again
on layout L4, with the touched nets' old wiring kept, the flag register on
scan chain 5 and the hand-off views written from the fix's own database
(Rovuma-BSE specification, section 15.6). Five builds of the revision were
laid out, G1 to G5, each on L4's routed database. Layout G5 is release
1.4.1, commit 068de9f, signed off by the release run S11.

.. image:: eco_fix_g5.png
   :width: 480
   :alt: The fix's new routes, kept wiring and cut shapes over the spine, with close-ups of spine_1 and spine_2

The picture shows the spine between x 850 and 1,500 um and y 860 and
1,520 um, with close-ups of the two clusters. New routes are bright blue
(Metal2 with the Via1 pads) and bright green (Metal3). The touched nets'
kept L4 wiring is muted: grey on Metal1 to Metal3, tan on Metal4 and lilac
on Metal5, with Via3 and Via4 as brown and purple marks drawn 2 um wide.
Shapes cut from L4 are outlined in red, the spare cells used are orange and
those left free light green. Untouched nets are not drawn.

1 Builds
========

Each build reconnects the spares on L4's database, cuts the dead parts of
the touched nets (``eco/trim.py``), routes the new pins in a session in
which all other wiring is held, and splices the new routes in beside the
kept wiring. From L4's database to the fixed GDS a build takes about two
minutes. The table below gives each build and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Build
     - Change
     - Outcome
   * - G1
     - Kept wiring held, cuts by the plan's first rule, branches to the
       kept pin nearest the new pins
     - The cut's own check stopped at a Via1 left on a lost pin
       (``shape 'Metal1 ( 1264320 1359120 ) Via1_XY' still touches lost pin
       spare_spine_2_flop_0/CLK``); the review counted 40 such pins (design
       review, row RV-1). With the junction rule the router found no access
       point on 28 pins (``[ERROR DRT-0073] No access point for
       u_decoder._2422_/B``): each kept input pin carries its own net's held
       Via1
   * - G2
     - Branches from the driver pin
     - 9 pins without access: six spare gate inputs and two SCE pins of the
       response register under the kept Metal2 of the nets that lost them,
       and the pin of tie cell spare_spine_2_tiehi_4. With Metal1 opened to
       the router as well, 214 violations were left after 42 rounds (Metal1
       shorts and areas) and one net was not routed, so Metal1 stayed closed
   * - G3
     - Nets that lose pins and lie wholly on Metal1 to Metal3, and tie nets,
       routed whole; address bit 0 from its register
     - Routed with no violation of the fix's routes; read path into
       response bit 7 +0.170 ns at slow
   * - G4
     - Address bit 0 through a spare buffer of spine_2
     - +0.142 ns
   * - G5
     - Address bit 0 from the load buffer on the register's net nearest
       spine_2
     - Worst setup of the block +0.475 ns (L4's own path); release 1.4.1

In G3 to G5 the router reported the same kind of violations at the kept
pins set aside, where each pin touches its own net's held Via1 (G5: 173, as
Metal1 shorts and Metal1 areas below the minimum), and none elsewhere:

.. code-block:: text

   eco: 70 nets touched (new 28 gained 19 changed 6 lost 15 emptied 2)
   trim: 70 nets, 608 wiring statements cut, 67 to route, 21 of them as branches, 0 floating pieces
   eco: 99054 nets held as 1755974 special shapes, 67 nets to route, 86 kept pins set aside
   eco: 0 violations of the fix's routes, 173 at kept pins set aside
   splice: 67 nets take their new routes, beside their kept wiring where they keep any

The flag register went onto chain 5 between u_exchange.resistance_sum[0][15]
and u_exchange.voltage_sum[0][15], with 29.7 um of link wiring, at position
1,691 of 1,890.

2 Timing of the fix
===================

The slack of the paths that the fix touches, from ``make eco-timing`` with
the flow's own extraction, is set against release 1.4 (F3) and L4 below, in
ns. The read path into response bit 7 was the worst path of F3.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Path, corner
     - L4
     - F3
     - G3
     - G4
     - G5
   * - Worst setup of the block, func, slow
     - +0.475
     - +0.223 (C7)
     - +0.170
     - +0.142
     - +0.475
   * - Read multiplexer into response bit 9 D, slow
     - +0.818 (C6)
     - +0.249
     - +0.207
     - +0.179
     - +0.575
   * - Flag register D, setup slow / hold fast
     - not built
     - +3.855 / +0.479
     - +3.812 / +0.510
     - not read
     - +3.816 / +0.510
   * - Flag to voltage_sum[0][15] SCD, hold fast, shift
     - not built
     - not built
     - +0.109
     - not read
     - +0.109
   * - Chain link into the flag's SCD, hold fast, shift
     - not built
     - not built
     - +0.285
     - not read
     - +0.284

Kept wiring alone (G3) did not mend the read path: the register's branch to
spine_2 is about 330 um long, and release 1.4's route was of the same
length. The spare buffer (G4) sits in spine_2 itself and adds its own
delay. The load buffer (G5) lies by the register and already carries part of
its loads, so the register keeps L4's load.

3 Masks
=======

``make eco-masks`` compares L4's GDS with the fix's, layer by layer and
datatype by datatype. Release 1.4's fix F3, rebuilt in the clean clone of
its release commit 922cfb1 (run S10's build folder), changed eight masks,
not the nine that release 1.4's records gave: its new Via1 cuts land inside
the cells' pins, so Metal1 did not change. G5 changes four:

.. code-block:: text

   F3:  masks changed: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   G5:  masks changed: Via1 Metal2 Via2 Metal3
        PASS  masks                  changes only within the mask list

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Layer
     - F3, shapes and area
     - G5, shapes and area
   * - Metal1, Cont and every base layer
     - 0
     - 0
   * - Via1
     - 128, 2.73 um2
     - 104, 2.62 um2
   * - Metal2
     - 356, 448.5 um2
     - 301, 1,112.4 um2
   * - Via2
     - 429, 14.83 um2
     - 426, 15.25 um2
   * - Metal3
     - 232, 1,124.8 um2
     - 181, 1,252.4 um2
   * - Via3, Metal4, Via4, Metal5
     - 139, 109, 89, 44 shapes
     - 0

The comparison failed on a copy of the GDS with one buffer moved by one site
("changed below Metal1" on Activ, GatPoly, Cont and pSD) and on a copy with
one added Metal5 square ("Metal5 is not in the mask list"); both are
[[fault]] entries of the fix's sign-off configuration.

4 Recorded run C8
=================

``signoff run signoff/rovuma_bse_eco2.toml -j 8 --record`` on layout G5 at
commit 002b5ee wrote the rows of rovuma_bse-eco2 into runs/signoff.csv.
Every check passed but the faults check, whose clean copy failed:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 400 s
   PASS  slack        36 of 36 items passed, 1381 s
   PASS  equiv        6 of 6 items passed, 1705 s
   PASS  lvs          10 of 10 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR faults       6 of 7 items passed, 91 s
           error eco_scan_select: the command fails without the fault
   SIGNOFF FAIL rovuma_bse-eco2 (not signed off): 30 passed; failed: faults

The fault eco_scan_select of release 1.4 ran the floorplan check without the
fix's chain listing, which the check now needs to count the flag on chain 5,
so it failed on the clean layout too. The entry now passes the listing
(commit ace5a8b), and ``signoff run ... --only faults`` then gave ``PASS
faults 7 of 7 items passed``. The release run below signs the whole of G5
off (section 5), and run C9 repeated the recorded run on G5 at commit
155b3bf, with the faults entry mended: ``SIGNOFF PASS rovuma_bse-eco2: 31
passed; not applicable: rebuilt, levels, record``, faults 7 of 7; the rows
it wrote into runs/signoff.csv equal C8's. The frozen check found 0 changes on the base layers, ports, pins, pin
order, outline and each of Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2. The fix's figures and release 1.4's are set against
each other below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4 (F3, C7)
     - 1.4.1 (G5, C8)
   * - Masks changed (make eco-masks)
     - 8: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - 4: Via1, Metal2, Via2, Metal3
   * - Nets rerouted (goal)
     - 69 (at most 69)
     - 70 (at most 70)
   * - Cells used
     - 26 gates (8 NAND2, 9 NOR2, 3 inverters, 1 buffer, 2 a21o, 3 mux2),
       1 flop, 1 clock gate
     - the same cells
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Scan chains
     - 8 of 1,889 to 1,890 flops, flag off the chains
     - 8 of 1,889 to 1,890 flops, flag at chain 5 position 1,691
   * - Setup, func, slow / fast
     - +0.223 / +2.742 ns
     - +0.475 / +2.743 ns
   * - Hold, func, slow / fast
     - +0.237 / +0.090 ns
     - +0.237 / +0.090 ns
   * - Shift setup slow / hold fast
     - +3.138 / +0.090 ns
     - +3.138 / +0.090 ns
   * - Port-register skew, slow
     - 0.191 ns
     - 0.190 ns
   * - Insertion clk_core, clk_fab at slow (own check)
     - 2.323, 1.445 ns
     - 2.322, 1.445 ns
   * - Power in the window (goal 77.6 mW)
     - 77.53 mW (77.5275)
     - 77.53 mW (77.5263)
   * - Static IR drop, worst rail
     - 0.521 mV
     - 0.518 mV
   * - Worst slew, slow
     - not read
     - 0.894 ns at spare_spine_2_nor2_4/B (limit 1 ns), the branch of
       address bit 1 from its register
   * - Routed wire
     - 9,255,682 um
     - 9,258,500 um

5 Release run S11
=================

Run S11 rebuilt release 1.4.1 from a clean clone of commit 068de9f with an
empty build folder, beside the locked limits, by ``make signoff
SIGNOFF_FLAGS=--release RUN=S11 SIGNOFF_CORES=8``, which signs off both
configurations. It rebuilt every stage of the main flow to GDS, and layout
L4's DEF came out byte for byte equal to release 1.3's; it then rebuilt the
patched sources, their synthesis and the fix, whose DEF equals G5's of run
C8 byte for byte. Both sign-off runs passed with the release bars, and the
own checks, the GDS comparison, the fix's equivalence proof and both view
checks passed. The run took 98 minutes.

.. code-block:: text

   SIGNOFF PASS rovuma_bse: 31 passed; not applicable: frozen, rebuilt, levels
   checks: passed
   view-checks: passed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 322 s
   PASS  lvs          10 of 10 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1671 s
   PASS  slack        36 of 36 items passed, 1870 s
   PASS  ir           2 of 2 items passed, 2196 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 83 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rovuma_bse-eco2: 32 passed; not applicable: rebuilt, levels
   checks: passed
   masks changed: Via1 Metal2 Via2 Metal3
   PASS  masks                  changes only within the mask list
   equivalence, the RTL against the folded netlist: exit 0, EQUIVALENT, 2525 of 2525 compare points proved
   equivalence, the folded netlist against the layout: exit 0, EQUIVALENT, 78547 of 78547 compare points proved
   eco-view-checks: passed
   signoff: passed

Every other check of both runs passed as in C6 and C8. Run S11 is the
release run of record for release 1.4.1. The kit's extra DRC rules ran once
on G5 as run E8 (862 rules, no marker; runs/extra_rules.rst). ``make ci``
passed beside S11 on another clean clone of the same commit with an empty
HOME, in 1,407 s, and on a clean clone of commit 155b3bf, whose changes after
068de9f are records alone, in 1,293 s.

6 Own checks and views
======================

``make eco-checks`` on G5, with the fix's chain listing: the scan shift
simulation shifted every flop through at its listed position on chains of
1,890 (six) and 1,889 (two) flops, the flag at position 1,691 of chain 5;
the chain trace found the same chains and counted the flag as a listed
spare flop on a chain; the reset X check, the insertion delay (clk_core
2.322 / 0.992 ns, clk_fab 1.445 / 0.672 ns at slow / fast, the flag
included) and the floorplan check passed.

``make eco-views`` wrote G5's LEF, Liberty at both corners, netlists and
SDC from its database with the main flow's view step, one view a session,
and a scan DEF from the chain listing. ``make eco-view-checks`` passed, and
the comparison with release 1.3's views found every LEF pin and obstruction
alike and no arc added or removed. The largest Liberty change is 1.3 ps at
slow (scan_out[7] clock to output, 0.037%) and 0.45 ps at fast.

``make eco-equivalence`` proves G5's database against the patched RTL in two
jobs: the RTL against a netlist of the database in which the clock tree's 72
gate copies and the fix's spare gate are folded onto the reference's gates,
and that netlist against the database's own, with the flag register paired
with spare_spine_2_flop_0 by ``eco/register_map.py``. Both ended EQUIVALENT
in 25 s:

.. code-block:: text

   register map: u_sequencer.overrun_flag on spare_spine_2_flop_0
   equivalence, the RTL against the folded netlist: exit 0, EQUIVALENT, 2525 of 2525 compare points proved
   equivalence, the folded netlist against the layout: exit 0, EQUIVALENT, 78547 of 78547 compare points proved

Release 1.4's proof had ended INCONCLUSIVE for want of the flag's partner,
and with the map alone it still did, on the data points of u_solver's
product and remainder; L4's own routed database ends the same way against
release 1.3's RTL, while the placed one proves. The copies of the clock
gates were the cause (tools/README.rst, section 6). On scratch copies the
proof failed with NOT-EQUIVALENT on a NAND2 of the fix swapped for a NOR2
(the status read decode) and on a clock buffer moved to another gate in the
folded netlist; a NAND2 swapped on the flag's keep path ended INCONCLUSIVE
(exit 2, which fails the target), since the flag shows only through a host
read.

7 Not done
==========

- The GDS comparison counts Metal1 as unchanged for both fixes, since new
  and removed Via1 enclosures lie inside the cells' Metal1 pins; its mask
  list is that of the layers whose drawn shapes differ after merging.
- Branches start at the driver pin, not at the kept wiring nearest the new
  pins, so some are longer than needed; the longest, of address bit 1 from
  its register to spine_2, gives the worst slew of the block at slow,
  0.894 ns against the limit of 1 ns.
- The flag's rule for a saturated OVERRUN_COUNT still has no bench test,
  since no port can tell it apart (specification, section 19.1).
- The scan DEF lists flops only; the fix's scan data multiplexers in front
  of response bits 3, 8 and 9 are not in it, so a tool that restitched the
  chains from it would drop them.

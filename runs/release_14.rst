=========================================================
Release 1.4: the metal-only fix, runs F1 to F3, C7, S10
=========================================================

Release 1.4 is revision 2 of the interface (Rovuma-BSE interface, section
5.1), made on layout L4 in the metal and via layers alone by ``make eco``
(Rovuma-BSE specification, section 15.5). Three builds of the fix were laid
out, F1 to F3, each on the same L4 database. Layout F3 is release 1.4. Its
recorded sign-off run C7 and its release run S10 are below.

.. image:: eco_fix_f3.png
   :width: 480
   :alt: The fix's routes over the spine beside the decoder, spine_2 at the top and spine_1 at the bottom

The picture shows the spine between x 900 and 1,420 um and y 820 and
1,500 um, with the fix's routes (Metal2 blue, Metal3 green, Metal4 orange,
Metal5 violet), the spare cells of the two clusters (green) and those that
the fix used (red). The routes run from the address, state, strobe, run,
clear and busy registers and the response register's scan pins to the
clusters.

1 Builds
========

Each build reconnects spares on L4's routed database, routes the touched
nets in a session where all other wiring is fixed metal, and splices the new
routes into L4's DEF. From L4's database to the fixed GDS a build took
about a minute, and the detailed router routed the 67 nets of F3 that have
loads in 7 s with no violation.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Build
     - Change
     - Outcome
   * - F1
     - New STATUS and INFO bits ORed into the D inputs of response bits 3,
       8 and 9 by two a21o and a mux2; 58 nets
     - Sign-off slack and electrical checks alone (run Q6): setup -1.220 ns
       at slow into bit 3, 3 endpoints, -2.712 ns in all; 8 pins over the
       1 ns slew limit, the worst 1.636 ns at the read multiplexer's last
       gate, which drove the 350 um to the cluster and back
   * - F2
     - Bits fed through the scan multiplexers (SCE by a21o, SCD by mux2);
       a spare buffer drives the net from spine_1; spares taken by the
       Metal2 over their pins, after the router found no access to one
       buffer's output (DRT-0073); 70 nets
     - Whole sign-off (run Q7): every check passed but goals and record.
       cells_removed 2, since two tie cells whose nets were destroyed fell
       out of the netlist, and nets_rerouted 70 against the plan's 69
   * - F3
     - Emptied tie nets keep their tie cells as drivers; one a21o selects
       bits 8 and 9; 69 nets
     - Runs C7 and S10 below

The slack of F3's new paths, from ``make eco-timing`` on the flow's own
extraction, is in the specification, section 15.5. The worst is +0.249 ns,
on the read multiplexer's path into response bit 9, which lost 0.57 ns
against L4 because its address registers now also run to the cluster; the
sign-off command gives +0.223 ns for it.

2 Recorded run C7
=================

``signoff run signoff/rovuma_bse_eco1.toml -j 8 --record`` on layout F3 at
commit 9d7c385 wrote the rows of rovuma_bse-eco1 into runs/signoff.csv:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  lvs          10 of 10 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  bench        16 of 16 items passed, 1652 s
   PASS  slack        36 of 36 items passed, 1705 s
   PASS  gatesim      24 of 24 items passed, 2053 s
   PASS  rtl          7 of 7 items passed, 2124 s
   PASS  mutants      2 of 2 items passed, 2173 s
   PASS  power        4 of 4 items passed, 2191 s
   PASS  ir           2 of 2 items passed, 2384 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 50 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rovuma_bse-eco1: 31 passed; not applicable: rebuilt, levels, record

The frozen check compared F3's DEF with L4's: base layers (every cell and
fill in its place), ports, pins, pin order, outline, TopVia1, TopMetal1,
TopVia2 and TopMetal2 had 0 changes. The fix's figures and release 1.3's
are set against each other below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3 (L4, C6)
     - 1.4 (F3, C7)
   * - Cells added, removed, moved, resized
     - not judged
     - 0, 0, 0, 0
   * - Nets rerouted
     - not judged
     - 69 (at most 69)
   * - Power in the window
     - 77.53 mW
     - 77.53 mW (77.5275)
   * - Setup, slow / fast, func
     - +0.475 / +2.743 ns
     - +0.223 / +2.742 ns
   * - Hold, slow / fast, func
     - +0.237 / +0.090 ns
     - +0.237 / +0.090 ns
   * - Shift setup, slow / fast
     - +3.138 / +4.953 ns
     - +3.138 / +4.953 ns
   * - Port-register skew
     - 0.190 ns
     - 0.191 ns
   * - Static IR drop, worst rail
     - 0.52 mV
     - 0.521 mV
   * - Routed wire
     - 9,247,990 um
     - 9,255,682 um
   * - Equivalence, RTL, bench, gate simulation
     - release 1.3's RTL
     - the patched RTL (revision 2), passed

3 Own checks
============

``make eco-checks`` and ``make eco-view-checks`` ran the project's own
checks on F3. The scan shift simulation shifted every flop through at its
listed position on all eight chains, through the fix's scan data
multiplexers, and the chain trace found the same 8 chains of 1,889 to
1,890 flops. The reset X check, the insertion delay at both corners
(clk_core 2.323 / 0.993 ns, clk_fab 1.445 / 0.672 ns) and the floorplan
check passed. The view checks passed with release 1.3's LEF and Liberty
against F3's GDS, netlist and extraction.

``make eco-equivalence``, the equivalence tool's proof of F3's database
against the patched RTL, ended INCONCLUSIVE: it pairs registers by name, and
the flag register of the RTL goes by the spare flop's name in the layout,
so it found no partner for it. This own check is a listed miss. The
sign-off command's equivalence check, which pairs renamed registers, passed.

4 Release run S10
=================

Run S10 rebuilt release 1.4 from a clean clone of commit 922cfb1 with an
empty build folder, beside the locked limits. ``make finish views RUN=S10``
rebuilt every stage of the main flow to GDS, and layout L4's DEF came out
byte for byte equal to release 1.3's. ``make eco-signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` then rebuilt the patched sources,
their synthesis and the fix, whose DEF and reference netlist equal those of
run C7 byte for byte, and ran the sign-off command with the release bars,
the own checks and the view checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 1101 s
   PASS  slack        36 of 36 items passed, 1543 s
   PASS  bench        16 of 16 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  equiv        6 of 6 items passed, 2190 s
   PASS  power        4 of 4 items passed, 2347 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 37 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rovuma_bse-eco1: 32 passed; not applicable: rebuilt, levels
   checks: passed
   view-checks: passed
   eco-signoff: passed

Every other check passed as in C7. Run S10 is the release run of record for
release 1.4. ``make ci`` passed beside it on another clean clone of the same
commit with an empty HOME, in 1,377 s.

5 Not done
==========

- The fix reroutes each touched net whole, and the touched nets already ran
  on Metal2 to Metal5, so it changes the masks of Metal1 to Metal5 and Via1
  to Via4. A router step that kept a net's old wiring, adding branches and
  trimming the stubs of lost pins, would leave Metal4 and Metal5 alone for
  nets that gain loads; it was not written.
- The flag register is off the scan chains (design review, row EC-3).
- The flag's rule for a saturated OVERRUN_COUNT has no bench test, since no
  port can tell it apart (specification, section 19.1).
- Release 1.3's LEF and Liberty are handed off for release 1.4 unchanged,
  checked against F3 but not written from it.

6 Corrections
=============

Release 1.4.1's records correct two statements above (runs/release_141.rst).
The GDS comparison of L4 with F3, rebuilt from commit 922cfb1, found eight
masks changed, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5,
not nine: Metal1 is unchanged, since the new Via1 cuts land inside the
cells' pins. The sign-off command's +0.223 ns of run C7 is on the path from
addr_held[0] into response bit 7, not bit 9; bit 9 has +0.251 ns there
(design review, row RV-5).

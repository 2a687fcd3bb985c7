=======================================
Release 1.3: runs C6, E7, S8 and S9
=======================================

Release 1.3 keeps the function, RTL, testbench, constraints, outline, ports
and clocks of release 1.2. It changes the clock tree, which the flow now
builds at every level by script (Rovuma-BSE specification, section 17), the
spare cells, which gain a spare clock gate in every cluster and a cluster on
clk_fab by the receive FIFO's storage (section 15.4), and the flow's power
estimate, which takes its activity from the sign-off command's simulator,
bench and seed (runs/power.rst, section 4.1). The layout is L4
(runs/clock_tree.rst, section 4).

1 Recorded run C6
=================

Run C6 was ``make signoff SIGNOFF_FLAGS=--record RUN=C6`` at commit
9fb2497, whose flow files are those of the release commit. It rebuilt layout
L4 from the placement on, to the same DEF byte for byte as L4's own build,
and renewed runs/signoff.csv:

.. code-block:: text

   PASS  manifest  12 views, commit 9fb249797952 (clean), run C6
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row rovuma_bse:goals:power_mw: remove the row
   PASS  faults       11 of 11 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rovuma_bse (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record
   checks: passed
   view-checks: passed

The lock, design, size, grid, placement, parasitics, corners, antenna,
macros, constrained, sdc, exceptions and routing checks passed as well. The
power goal was met, 77.53 mW against 77.6 mW, and the goals check failed only
because the goal's row was still listed as open in signoff/pending; the row
was removed in the release commit. The main figures are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2 (C5)
     - Release 1.3 (C6)
   * - Power in the window (mW)
     - 81.17
     - 77.53
   * - Sequential / combinational / clock network / SRAMs in the window (mW)
     - 29.84 / 24.23 / 13.37 / 13.73
     - 29.65 / 23.73 / 10.39 / 13.75
   * - Setup func, slow / typical / fast (ns)
     - +0.601 / +2.244 / +2.790
     - +0.475 / +2.156 / +2.743
   * - Hold func, slow / typical / fast (ns)
     - +0.135 / +0.065 / +0.014
     - +0.237 / +0.144 / +0.090
   * - Hold shift, slow / fast (ns)
     - +0.135 / +0.014
     - +0.237 / +0.090
   * - Shift setup, slow / fast (ns)
     - +3.211 / +4.955
     - +3.138 / +4.953
   * - Skew at port registers (ns)
     - 0.399
     - 0.190
   * - Static IR drop, worst rail, in the window
     - 0.59 mV, 0.049%
     - 0.52 mV, 0.043%
   * - Cells, routed without SRAMs and fill
     - 104,126
     - 99,446
   * - Line / branch coverage, mutants caught
     - 99.9% / 98.9%, 93%
     - 99.9% / 98.9%, 93%

Setup at the slow corner fell from +0.601 to +0.475 ns, still above the
+0.10 ns floor. The worst path now runs from the decoder's bleed_reg[6] in
the spine to lane 2's current[21] register, where release 1.2's ran inside
lane 1's multiplier (rounded[38] to lane_a[23]). Hold at the fast
corner rose from +0.014 to +0.090 ns with 757 hold buffers against 3,967,
with the hold margins of run C1 unchanged.

2 Release run S8
================

Run S8 was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 RUN=S8``
on a clean clone of commit 38d9cbc with an empty build folder, beside the
project's CI on a clean clone of commit e0fb753 (passed in 1,339 s, empty
HOME). It rebuilt every stage from synthesis to GDS. Its DEF equals L4's and
run C6's byte for byte, and its GDS equals run E7's record for record apart
from the date records of the library and its 220 cells, so the extra rules'
result holds for the release. The sign-off command's verdict and the
project's checks were:

.. code-block:: text

   PASS  manifest  12 views, commit 38d9cbcf88b3 (clean), run S8
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  grid         7 of 7 items passed, 497 s
   PASS  antenna      1 of 1 items passed, 866 s
   PASS  crossings    7 of 7 items passed, 1060 s
   PASS  rtl          7 of 7 items passed, 1183 s
   PASS  lvs          10 of 10 items passed, 1543 s
   PASS  parasitics   3 of 3 items passed, 1948 s
   PASS  electrical   19 of 19 items passed, 1948 s
   PASS  corners      12 of 12 items passed, 1950 s
   PASS  slack        36 of 36 items passed, 1951 s
   PASS  macros       7 of 7 items passed, 2022 s
   PASS  constrained  19 of 19 items passed, 2108 s
   PASS  clocks       16 of 16 items passed, 2108 s
   PASS  sdc          21 of 21 items passed, 2108 s
   PASS  exceptions   3 of 3 items passed, 2108 s
   PASS  bench        16 of 16 items passed, 2125 s
   PASS  coverage     3 of 3 items passed, 2127 s
   PASS  routing      6 of 6 items passed, 2209 s
   PASS  gatesim      24 of 24 items passed, 2291 s
   PASS  power        4 of 4 items passed, 2339 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  mutants      2 of 2 items passed, 2426 s
   PASS  ir           2 of 2 items passed, 2518 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1063 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rovuma_bse: 30 passed; not applicable: lock, frozen, rebuilt, levels
   checks: passed
   view-checks: passed
   signoff: passed

Release 1.3 is signed off with the release bars. The power in the window is
77.53 mW, setup +0.475 ns and hold +0.090 ns, as in run C6, which the record
check found within its tolerance. The clone stood in a folder without the
locked limits beside it, so the sign-off command compared no lock in this
run: its lock line read N/A, nothing compared, and is left out of the
excerpt above. The locked files of commit 38d9cbc are unchanged since run C6,
whose lock check passed (3 of 3 items), and ``signoff lock`` in the working
checkout, whose locked files equal the release commit's, gave LOCK PASS
(0 of 9 locked files missing or changed).

3 Release run S9, with the lock compared
========================================

Run S9 repeated S8 on a second clean clone of commit 38d9cbc, with an empty
build folder, in a folder where the locked limits stand beside the clone, so
that the sign-off command compares the lock too:
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 RUN=S9``. It rebuilt
the same DEF byte for byte and gave the same power (77.53 mW), setup
(+0.475 ns) and hold (+0.090 ns):

.. code-block:: text

   PASS  manifest  12 views, commit 38d9cbcf88b3 (clean), run S9
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1616 s
   PASS  clocks       16 of 16 items passed, 2170 s
   PASS  power        4 of 4 items passed, 2221 s
   PASS  drc          3 of 3 items passed, 2466 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1003 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rovuma_bse: 31 passed; not applicable: frozen, rebuilt, levels
   checks: passed
   view-checks: passed
   signoff: passed

Every other check (design, size, structure, placement, equiv, crossings,
lvs, antenna, grid, electrical, parasitics, corners, macros, bench,
coverage, constrained, sdc, exceptions, routing, rtl, gatesim, ir, mutants)
passed as in S8. Run S9 is the release run of record for release 1.3.

=============================================
Release 1.3: runs C6, E7 and S8
=============================================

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

=======================================
Release 1.2: runs B1, Q1, Q2, C5 and S7
=======================================

Release 1.2 is commit 44489d8. It changes the testbench (the power window and
the clear check), the sign-off configuration (power and IR drop in the
window, the release 1.2 goal), the clock tree script and settings, the flow's
constraints for hold from the scan inputs, two assertions and the scan shift
check. The function is that of release 1.1.

1 Bench against release 1.1
===========================

The testbench was changed first and alone (commit 9f89e7f). Its diff against
release 1.1 adds, in the workload run, the two FIGURE lines window_start_ns
and window_end_ns and a wait to the end of the tenth step period, and in the
overrun run the clear check with its calibration, 185 lines in all; no line
was removed. Run B1 ran the bench on the release 1.1 RTL and its gate
simulation on the release 1.1 synthesized and final netlists:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 765 s
   figures: bench_step_cycles=653 bench_slots_per_step=384 bench_window_start_ns=2.2243e+05 bench_window_end_ns=2.7243e+05

The first form of the clear check, written from the interface text of that
time, expected the overrun in the write's own cycle to be kept, and failed on
the release 1.1 RTL with the counts 0 0 0 1 1 for strobes two cycles before
to two cycles after the write. The RTL clears the counters in the cycle after
the write, so the text was one cycle off; it was corrected (interface,
section 8.10, commit 3617152), and the check expects the corrected outcome.
On an RTL in which the clear wins over a same-cycle event the check reads
0 0 0 0 1 and fails.

2 Power in the window on the earlier releases
=============================================

Runs Q1 and Q2 took the sign-off command's power check alone, with the new
bench and the window, on release 1.0's layout rebuilt from commit c3f9bae in
a build folder of its own and on release 1.1's layout rebuilt from commit
92e9771 (the layout files of 1091fcf).

.. code-block:: text

   Q1  PASS  power  4 of 4 items passed, 498 s    figures: power_mw=100.53
   Q2  PASS  power  4 of 4 items passed           figures: power_mw=81.732
           note: activity is counted from 222434 to 272430 ns of the run's 276276

3 Recorded run C5
=================

Run C5 was ``make signoff SIGNOFF_FLAGS=--record RUN=C5`` at commit 5812420,
whose flow files are those of the release commit. It rebuilt layout K8 byte
for byte and renewed runs/signoff.csv. Every check passed but the power goal:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       11 of 11 items passed, 1046 s
   FAIL  goals        4 of 5 items passed
           fail power_mw: 81.17 (at most 77.6)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rovuma_bse (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record
   checks: passed
   view-checks: passed

The goal is listed in signoff/pending with its figure and cause
(runs/power.rst, section 3). Its main figures are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 (S6, Q2)
     - Release 1.2 (C5)
   * - Power in the window (mW)
     - 81.73
     - 81.17
   * - Sequential / combinational / clock / SRAMs in the window (mW)
     - 29.87 / 24.27 / 13.86 / 13.74
     - 29.84 / 24.23 / 13.37 / 13.73
   * - Power over the whole run (mW)
     - 38.94
     - 38.32 (run W5)
   * - Setup func, slow / typical / fast (ns)
     - +0.229 / +2.319 / +2.731
     - +0.601 / +2.244 / +2.790
   * - Hold func, slow / typical / fast (ns)
     - +0.207 / +0.148 / +0.084
     - +0.135 / +0.065 / +0.014
   * - Hold shift, slow / fast (ns)
     - +0.199 / +0.037
     - +0.135 / +0.014
   * - Shift setup, slow / fast (ns)
     - +3.260 / +4.991
     - +3.211 / +4.955
   * - Skew at port registers (ns)
     - 0.063
     - 0.399
   * - Static IR drop (mV)
     - 0.57, whole run
     - 0.59, in the window
   * - Cells, routed without fill
     - 103,152
     - 104,126

Hold at the fast corner fell from +0.037 to +0.014 ns, since the gated trees
are no longer balanced against each other; the flow's hold margins are those
of run C1, unchanged, and the repair added 1,211 hold buffers.

4 Release run S7
================

Run S7 was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 RUN=S7``
on a clean clone of commit 44489d8 with an empty build folder, beside CI and
the end of run E6. It rebuilt K8's DEF byte for byte, and its GDS equals run
E6's record for record apart from the date records, so the extra rules' result
holds for the release. The sign-off command's verdict and the project's
checks were:

.. code-block:: text

   PASS  manifest  12 views, commit 44489d8e405b (clean), run S7
   PASS  slack        36 of 36 items passed, 1826 s
   PASS  bench        16 of 16 items passed, 2026 s
   PASS  clocks       16 of 16 items passed, 2058 s
   PASS  power        4 of 4 items passed, 2216 s
   PASS  gatesim      24 of 24 items passed, 2658 s
   PASS  mutants      2 of 2 items passed, 2686 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 81.17 (at most 77.6) [open: 81.17 mW in the operating-point window ...]
   PASS  faults       11 of 11 items passed, 1053 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rovuma_bse (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   checks: passed
   view-checks: passed

With the release bars nothing may stay open, so the listed power goal makes
the verdict SIGNOFF FAIL. Every other check passed, with the figures of run
C5, which the record check found within its tolerance. Release 1.2 is
therefore not signed off; its layout, views and records are those of the
release commit, and release 1.1 (commit 1091fcf, run S6) remains the last
signed-off release.

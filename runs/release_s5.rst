=====================================
Run S5: release 1.0 sign-off
=====================================

Run S5 is ``make signoff SIGNOFF_FLAGS=--release RUN=S5`` on a clean clone of
commit c3f9bae, tagged v1.0, with an empty build folder. It rebuilt every
stage from synthesis to GDS, built the hand-off views, ran the sign-off
command with its release bars, the project's own checks and the view checks.
The routed DEF equals run R2's byte for byte, so runs C1, S4 and E2 describe
the same layout. The whole run took about 75 minutes.

1 Verdict
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  crossings    7 of 7 items passed, 980 s
   PASS  grid         7 of 7 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  placement    3 of 3 items passed, 1826 s
   PASS  antenna      1 of 1 items passed, 1886 s
   PASS  macros       7 of 7 items passed, 2300 s
   PASS  coverage     3 of 3 items passed, 2336 s
   PASS  parasitics   3 of 3 items passed, 2364 s
   PASS  electrical   19 of 19 items passed, 2364 s
   PASS  corners      12 of 12 items passed, 2366 s
   PASS  slack        36 of 36 items passed, 2366 s
   PASS  rtl          7 of 7 items passed, 2414 s
   PASS  bench        16 of 16 items passed, 2688 s
   PASS  lvs          10 of 10 items passed, 2706 s
   PASS  constrained  19 of 19 items passed, 2792 s
   PASS  clocks       16 of 16 items passed, 2792 s
   PASS  sdc          21 of 21 items passed, 2792 s
   PASS  exceptions   3 of 3 items passed, 2792 s
   PASS  power        4 of 4 items passed, 2820 s
   PASS  routing      6 of 6 items passed, 2954 s
   PASS  gatesim      24 of 24 items passed, 3077 s
   PASS  ir           2 of 2 items passed, 3121 s
   PASS  mutants      2 of 2 items passed, 3215 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 753 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rovuma_bse: 31 passed; not applicable: frozen, rebuilt, levels
   checks: passed
   view-checks: passed
   signoff: passed

The faults check planted all nine faults of the configuration, and each
failed its check with the message that it names. The record check found the
main figures within 2% of those that run S4 recorded.

2 Figures
=========

The main figures of the run are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.305 / +2.287 / +2.704 ns
   * - Hold slack, func, slow / typical / fast
     - +0.263 / +0.164 / +0.096 ns
   * - Setup slack, shift, slow / fast
     - +3.069 / +4.899 ns
   * - Hold slack, shift, slow / fast
     - +0.251 / +0.065 ns
   * - Mean clock arrival, clk_core / clk_fab, slow
     - 1.934 / 1.333 ns
   * - Port registers from the mean arrival, worst
     - 0.045 ns
   * - Insertion delay, latest pin, clk_core / clk_fab, slow
     - 2.187 / 1.458 ns (own script, cap 2.7 ns)
   * - Insertion delay, latest pin, clk_core / clk_fab, fast
     - 0.940 / 0.606 ns
   * - Static IR drop, VDD / VSS
     - 0.885 mV (0.074%) / 0.928 mV (0.077%)
   * - Power on test=workload, typical corner
     - 72.65 mW
   * - DRC markers (590 main rules), router violations, LVS
     - 0, 0, clean (300,317 instances, 100,919 nets, 162 ports)
   * - Cells: synthesized / placed without fill
     - 80,876 / 100,482
   * - Die, core utilization at the end
     - 2,535.36 x 1,950.48 um (4,945,169 um2), 51.4%
   * - Coverage, lines / branches
     - 99.89% / 98.89%
   * - Mutants caught, all / control
     - 93.3% / 100%
   * - Bench step cycles / slots per step
     - 653 / 384
   * - Wire length
     - 8,968,963 um

3 Not run or left out
=====================

- The kit's extra DRC rules were left out, as the sign-off command does at
  a release of over 10,000 cells. They ran on the same layout in run E2
  with no marker.
- Density rules were not run, and the block carries no metal fill, which is
  left to the chip.
- IR drop was fed over every TopMetal1 pin, so the chip grid's share is not
  included.
- Equivalence and the RTL check compare with scan_en and scan_mode at 0,
  and 95 of 47,144 compare points of the RTL check rest on 20,000 random
  cycles rather than a proof.
- Power leaves out glitch power, since the activity comes from a run without
  cell delays.

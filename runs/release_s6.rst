=====================================
Run S6: release 1.1 sign-off
=====================================

Run S6 is ``make signoff SIGNOFF_FLAGS=--release RUN=S6`` on a clean clone of
commit 1091fcf with an empty build folder and an empty HOME. It rebuilt every
stage from synthesis to GDS, built the hand-off views, ran the sign-off
command with its release bars, the project's own checks and the view checks.
The routed DEF equals run P12's byte for byte, and the GDS differs from it
only in the date fields, so runs C3 and E3 describe the same layout. The
whole run took about three hours, beside run E3 and a CI run on the same
machine.

1 Verdict
=========

The sign-off command's lines and the project's own verdicts are given below.

.. code-block:: text

   PASS  manifest  12 views, commit 1091fcff0ebc (clean), run S6
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  lvs          10 of 10 items passed, 1525 s
   PASS  crossings    7 of 7 items passed, 2022 s
   PASS  equiv        6 of 6 items passed, 2747 s
   PASS  rtl          7 of 7 items passed, 2972 s
   PASS  placement    3 of 3 items passed, 3184 s
   PASS  drc          3 of 3 items passed, 3228 s
   PASS  routing      6 of 6 items passed, 3291 s
   PASS  bench        16 of 16 items passed, 3332 s
   PASS  grid         7 of 7 items passed, 3342 s
   PASS  antenna      1 of 1 items passed, 3377 s
   PASS  parasitics   3 of 3 items passed, 3426 s
   PASS  electrical   19 of 19 items passed, 3426 s
   PASS  slack        36 of 36 items passed, 3430 s
   PASS  corners      12 of 12 items passed, 3430 s
   PASS  power        4 of 4 items passed, 3430 s
   PASS  coverage     3 of 3 items passed, 3774 s
   PASS  macros       7 of 7 items passed, 3776 s
   PASS  constrained  19 of 19 items passed, 3936 s
   PASS  clocks       16 of 16 items passed, 3936 s
   PASS  exceptions   3 of 3 items passed, 3936 s
   PASS  sdc          21 of 21 items passed, 3936 s
   PASS  gatesim      24 of 24 items passed, 3950 s
   PASS  ir           2 of 2 items passed, 3978 s
   PASS  mutants      2 of 2 items passed, 4150 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 1008 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  utilization          45.9% of the core (2167620 um2 of 4718601 um2, 81006 cells and SRAMs), target 46% +- 1
   PASS  macros               6 SRAMs, 3 west R0 and 3 east MY, pins south
   PASS  spine                867.8 um between the columns' keep-outs (x 833.8 to 1701.7), target at least 250
   PASS  pins                 73 west, 67 east, 20 south at the spine
   PASS  chains               8 chains of 1890/1890/1890/1890/1890/1889/1889/1889 flops (within 37.8 of 1889.6), 1 lockup latches, every flop on a chain but 72 spares
   PASS  names       160 signal pins, bus bits included, alike in LEF, netlist and GDS with the same directions; supplies VDD and VSS alike in LEF and GDS, none in the netlist
   SIGNOFF PASS rovuma_bse: 31 passed; not applicable: frozen, rebuilt, levels
   checks: passed
   view-checks: passed
   signoff: passed

The faults check planted all ten faults of the configuration, the new
spare_on_chain among them, and each failed its check with the message that
it names. The record check found the main figures within 2% of those that
run C3 recorded. The goals check holds the power goal of at most 65.0 mW.

2 Figures
=========

The main figures of the run are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power on the workload, typical corner
     - 38.944 mW (release 1.0: 72.65 mW), without glitch power
   * - Setup slack, func, slow / typical / fast
     - +0.229 / +2.319 / +2.731 ns
   * - Hold slack, func, slow / typical / fast
     - +0.207 / +0.148 / +0.084 ns
   * - Setup slack, shift, slow / fast
     - +3.260 / +4.991 ns
   * - Hold slack, shift, slow / fast
     - +0.199 / +0.037 ns
   * - Port registers from the mean arrival, worst
     - 0.063 ns
   * - Insertion delay, latest pin, clk_core / clk_fab, slow (own script)
     - 2.530 / 1.591 ns
   * - Static IR drop, worst rail
     - 0.571 mV, 0.048%
   * - DRC, main rules, and LVS
     - 0 violations, clean
   * - Coverage, lines / branches
     - 99.89% / 98.89%
   * - Mutants caught, general / control
     - 93.3% / 100%
   * - Bench step_cycles, slots_per_step
     - 653, 384
   * - Wire length
     - 9.24 m

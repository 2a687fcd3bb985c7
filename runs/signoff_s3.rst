=========================================
Run S3: sign-off from a clean checkout
=========================================

1 Run
=====

S3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
7f1e0e4, with an empty build folder and an empty home folder: synthesis and
the whole layout flow to GDS (layout P4, slew repaired to 60% of the limit),
the hand-off views, the sign-off command's whole run, and the project's own
scripts. It took 40 minutes on eight threads, beside a CI run. The layout is
the same as the in-tree build of P4.

2 Verdict
=========

The sign-off command ended::

    SIGNOFF PASS rovuma_bse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own scripts all passed (``checks: passed``). Record is not
applicable because this run wrote runs/signoff.csv, which later runs are held
to.

3 Figures
=========

The main figures are below, from the sign-off command's report and the
project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - S3
   * - Setup slack, func, slow / typical / fast
     - +0.126 / +2.346 / +2.765 ns
   * - Hold slack, func, slow / typical / fast
     - +0.227 / +0.142 / +0.087 ns
   * - Setup slack, shift, slow / fast
     - +2.698 / +4.792 ns
   * - Hold slack, shift, slow / typical / fast
     - +0.220 / +0.109 / +0.048 ns
   * - Clock latency, skew, port skew, clock slew
     - 2.059 ns, 0.179 ns, 0.047 ns, 42 ps
   * - Insertion delay, clk_core, slow / fast (own script)
     - 2.148 / 0.923 ns over 14,375 sinks
   * - Insertion delay, clk_fab, slow / fast (own script)
     - 1.498 / 0.642 ns over 748 sinks
   * - DRC markers (main rules), router violations, LVS
     - 0, 0, clean
   * - Static IR drop, worst rail
     - 0.66 mV (0.055%)
   * - Power on the workload
     - 72.25 mW
   * - Synthesized cells, placed cells
     - 80,876, 101,763
   * - Utilization after placement, at the floorplan
     - 51.7%, 45.9% (own script)
   * - Die
     - 2,535.36 x 1,950.48 um (4,945,169 um2)
   * - Wire length
     - 9.06 m, none on TopMetal2
   * - Coverage, lines and branches
     - 99.9% and 98.9%
   * - Mutants caught, all / control
     - 93% / 100%
   * - Bench step_cycles, slots_per_step
     - 653, 384

The setup slack at the slow corner fell from +0.291 ns (S2) to +0.126 ns,
because the extra slew buffers sit on some lane paths.

4 Not run
=========

The kit's extra DRC rules and its density rules were not run: the sign-off
configuration leaves the extra rules out above 10,000 cells, as a release
does, and the flow adds no metal-density fill. IR drop was fed over every
TopMetal1 pin shape, so the chip grid's drop down to those pins is not
included. The clock insertion script reads the flow's nominal SPEF at both
corners.

======================================
Runs P0 and P1: outline and congestion
======================================

1 Runs
======

Both runs took the six-lane design from synthesis through the clock tree, on
the working tree of the RTL shortly before it was first committed, with the
flow's settings of that time. P0 used the outline of the plan's area estimate
and P1 an outline computed from the synthesized area, both at W = 1.3 H.

2 P0, outline of the estimate
=============================

The plan's estimate of 1,293,600 um2 gave a die of 1,969.92 x 1,515.78 um.
The synthesized design holds 1,911,500 um2 of cells and SRAMs, so the
floorplan started at 76.7% and placement ended at 82%. Placement met setup
at the slow corner (WNS +0.524 ns), but the clock tree could not be
legalized::

    DPL-0036  58,126 sites short after clock buffering (89% utilization)

Cause: the plan's cell estimate is 2.6 times short (see run T1). Fix: the
outline is computed from the measured area at 46% (run P1), as the plan
prescribes for RTL freeze.

3 P1, outline of the measured area
==================================

The die is 2,510.88 x 1,931.58 um (core 2,452.32 x 1,886.22 um), with a
spine of 843 um between the SRAM columns. Utilization was 46.0% at the
floorplan and 51% after placement. The figures below are at the slow corner
in func unless stated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Utilization
     - Overflow
   * - Placed
     - +0.437 / 0
     - before the tree
     - 51%
     - not run
   * - Clock tree
     - -0.969 / -410.7
     - +0.169 / +0.100
     - 54%
     - not run
   * - Global route
     - -1.251 / -5,355
     - +0.040 / -0.118
     - 57%
     - 566,733

After the tree the worst paths were the first stages of the lane multipliers
(about 6.8 ns of logic and 0.41 ns of skew). The clock tree of clk_core had
6,046 buffers in 13 levels and an insertion delay of 2.11 to 3.19 ns at the
slow corner, over the cap of 2.7 ns. At global route Metal2 stood at 162% of
its capacity and TopMetal1 at 130%, the clock detoured to 4.59 ns, and the
worst setup paths ran through congested lane logic.

The layout picture and the congestion report showed the cause. Each
placement region was sized to its own cells, so every lane band and the spine
region were packed close to full, while most of the 843 um spine stayed
empty. The congestion lay inside those dense regions and along the SRAM
strips, where only TopMetal1 runs upright.

4 Fixes that followed
=====================

- The regions are sized for a density of about 60% and leave channels for
  the repair and clock buffers (run P2).
- The first stage of both lane multipliers is shortened in the RTL at the
  same latency (run P2).
- The clock tree is built with fewer, stronger levels against the 2.7 ns cap
  (run P2).

5 Not run
=========

Detailed routing, fill and the GDS were not run on P0 or P1.

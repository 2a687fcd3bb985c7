=========================================
Clock tree from the floorplan, runs K0-K8
=========================================

Release 1.1 let the tree builder build clk_core from its pin. The latest sink
was at 2.530 ns at the slow corner (run P12), above the 2.4 ns plan of the
Rovuma-BSE specification, section 17, and the tree took 5,217 buffers. Every
clk_core branch was balanced to the deepest gated branch, and the upper tree
reached the 224 clock gates between 1.18 and 1.99 ns. Runs K0 to K8 replaced it
with the structure of section 17.1, scripted in flow/clock_tree.tcl. The
figures come from scripts/clock_tree_report.tcl (make clock-tree-report) and
the per-pin insertion reports of the routed layouts.

1 What was tried
================

Runs K0, K2, K4 and K5 stop at the clock tree stage of the release 1.1
placement, with placement parasitics. K1, K3, K6, K7 and K8 are routed to GDS. From K5
on, each variant's power was estimated in the operating-point window with
make power-estimate (the simulator's own workload run, activity from its
window start), so the variants are compared on one stimulus.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Run
     - Structure
     - Latest, slow (ns)
     - Clock buffers
     - Outcome
   * - P12
     - Release 1.1, tree builder from the pin
     - 2.480 (2.530 routed)
     - 5,217
     - Reference
   * - K0
     - Trunk, taps and branches placed, tree builder below branches and
       gates, 13 variants of trunk spacing, region width, gate copies and
       root cell
     - 2.62 to 3.07
     - 5,300 to 6,400
     - Dropped. The builder adds a root and two levels below each branch,
       and gate trees spanning the spine reach 1.2 ns below their gate.
   * - K1
     - Region drivers by bisection in the script, gate copies per half band
     - 2.416 (2.431 routed)
     - 5,306
     - Kept the region drivers. Hold buffers 3,863.
   * - K2
     - K1 with the free registers behind a buffer in a gate's place
     - 2.420
     - 5,396
     - Kept. Free registers moved from 1.0 ns ahead of their gated
       neighbours to 0.3 ns.
   * - K3
     - K2 with a buffer at every tap, middle row included
     - 2.352 (2.406 routed)
     - 5,397
     - Kept, but its clock tree took 1.4 mW more than release 1.1 in the
       whole-run estimate.
   * - K4
     - K3 with clk_fab's free registers behind a buffer as well
     - 2.352, clk_fab 1.902
     - 5,394
     - Dropped: setup -0.879 ns at the clock tree stage, on the host outputs
       from the later pin registers.
   * - K5
     - 17 variants of K3 for power: leaf span, cell sizes, region width, gate
       copies, leaf cell, skew limit
     - 2.28 to 3.07
     - 4,700 to 5,900
     - See section 2
   * - K6
     - K3 with cells up to sg13g2_buf_8 in the gated trees, 200 um leaves, one
       region a band, gate copies for 8 or more registers
     - 2.359 (2.365 routed)
     - 4,871
     - Kept. Sign-off run C4 on it failed hold from scan_in[4] in shift mode
       (-0.044 ns) and skew at the clk_fab port registers (0.72 ns).
   * - K7
     - K6 with hold from the scan inputs timed in the flow
     - 2.351 routed
     - 4,871
     - Kept: slack 36 of 36 items. Port skew on clk_fab still 0.72 ns.
   * - K8
     - K7 with the free clk_fab registers behind a buffer on the clk_fab tree
     - 2.448 (2.478 routed)
     - 4,960
     - Kept: layout of release 1.2. Slack, clocks and electrical items all
       pass; the latest clk_core sink moved 0.127 ns later.

Own trees below the gates, by the same bisection as the region drivers, took
the clock buffers down to about 3,200, but the slow corner reached 2.79 ns
because a clock gate drove several buffers up to 300 um away (0.56 ns through
one gate), and leaves bounded to 100 um took the count back to 4,400. They were
dropped.

2 Power of the variants
=======================

The flow's estimate in the power window at the clock tree stage is given
below for the variants that decided the kept set. The release 1.1 tree on the
same placement gives 65.75 mW, with 12.66 mW in clock buffers and 0.81 mW in
clock gates.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 10 12

   * - Variant
     - Total (mW)
     - Clock buffers (mW)
     - Gates (mW)
     - Latest, slow (ns)
     - Hold buffers
   * - Release 1.1 tree
     - 65.75
     - 12.66
     - 0.81
     - 2.480
     - 1,818
   * - K3
     - 68.75
     - 14.64
     - 1.55
     - 2.352
     - 2,840
   * - K3, leaves within 200 um
     - 67.79
     - 13.70
     - 1.54
     - 2.310
     - 2,819
   * - and cells up to sg13g2_buf_8
     - 67.21
     - 13.15
     - 1.54
     - 2.284
     - 2,856
   * - and one region a band
     - 65.27
     - 11.82
     - 1.00
     - 2.384
     - 2,895
   * - and copies for 8 or more registers (K6)
     - 65.12
     - 11.79
     - 0.94
     - 2.359
     - 2,844
   * - Release 1.1 tree, leaves within 200 um, cells up to sg13g2_buf_8
     - 64.67
     - 11.68
     - 0.80
     - 2.670
     - 1,629

Half-band regions copied 3.5 times as many gates, and each copy brought its own
root buffer and partly filled leaves. The release 1.1 builder with the same
leaf span and cells gave the least power, but its latest sink was 2.670 ns
before routing, about 2.72 ns routed, over the cap, with setup at -0.024 ns,
so it was not taken. sg13g2_buf_2 leaves took more power (66.43 mW) through
the extra leaves that their drive needs, a root sg13g2_buf_4 below the gates
broke setup (-0.815 ns), and the tree builder's skew limit of 0.08 or 0.3 ns in
place of 0.15 ns changed nothing.

3 Layout K8 against release 1.1
===============================

.. image:: clock_tree_k8.png
   :width: 600

The picture shows the routed layout K8 with the SRAMs in grey. Red lines join
each buffer of the trunk, taps, branches and region drivers of clk_core to its
driver, orange lines the clock gates, blue lines the gated trees, and green
lines the clk_fab tree from its west pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Release 1.1 (P12)
     - Layout K8
   * - Latest clk_core sink, slow / fast (ns)
     - 2.530 / 1.046
     - 2.478 / 1.001
   * - Latest clk_fab sink, slow / fast (ns)
     - 1.591 / 0.678
     - 2.163 / 0.845
   * - Earliest clk_core sink, slow (ns)
     - 2.004
     - 1.247
   * - Clock buffers (sg13g2_buf_4, _8, _16)
     - 5,217 (4,431, 470, 316)
     - 4,960 (3,710, 1,229, 21)
   * - clk_core leaf nets for 14,443 sinks
     - 3,658
     - 3,428
   * - Clock gates
     - 244
     - 316
   * - Hold buffers
     - 2,756
     - 3,967
   * - Clock buffers and gates in the window, flow estimate (mW)
     - 13.24
     - 12.75

The insertion delay of clk_core stays 0.222 ns inside its cap, 0.052 ns
earlier than in release 1.1, but misses the 2.4 ns plan by 0.078 ns. The
latest sink hangs on the exchange's spine_gate, whose 167 registers spread
over about 700 um of the middle spine; the tree builder took 1.33 ns below
that gate in five levels. Layout K7 had the same clk_core script and placement
and gave 2.351 ns, so the builder's topology below a wide gate moves the
latest sink by about 0.1 ns with small changes of its input. The sign-off
power of the clock network is in runs/power.rst.

Two more targets are missed. The hold repair grew from 2,756 to 3,967
buffers, because the gated trees are not balanced against each other: the
registers of a small gate are clocked up to 0.6 ns before those of a deep gate
in the same region at the slow corner (spread 1.23 ns over clk_core against
0.53 ns in release 1.1). Balancing them with delay cells ahead of the small
gates would put about 1.5 mW on the ungated clock, where the hold buffers take
about 0.55 mW in the window, so the repair is left to hold buffers. clk_fab is
later than in release 1.1 (2.163 ns), since its gated trees and its free
registers' tree are no longer balanced to each other; it stays 0.537 ns
inside the cap.

The leaf count is 3,428 nets against the 1,806 that clusters of eight would
give: the 316 gates split the sinks into groups of 46 on average, spread up to
200 um, and the tree builder fills 4.2 sinks a leaf net (4.0 in release 1.1).

==========================================================
Clock tree from the floorplan, runs K0-K8, J1-J7 and L1-L4
==========================================================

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

4 Release 1.3: every level by script
====================================

Release 1.3 builds every level of both trees in flow/clock_tree.tcl, as
planned in the Rovuma-BSE specification, sections 17.1 and 17.2, before the
script was written: every clock gate and every region's free-register buffer
at one level, and below each of them a subtree of exactly three levels (gate
root, middle buffers, leaves), cut at multiples of eight registers and sized
by load. The tree builder is no longer run. The figures come from
scripts/clock_tree_report.tcl on each stage's database (make
clock-tree-report), at the clock tree stage on placement parasitics and on
the routed layouts on their extraction, which also gives the hold buffer
count.

4.1 What was tried
------------------

Runs J1 to J7 stop at the clock tree stage of one placement, with the spare
cells of section 15.4 in. Only their leaf and hold buffer counts were kept;
their other reports were overwritten by the next variant. Layouts L1, L3 and
L4 are routed to GDS.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 12 16

   * - Run
     - Structure
     - clk_core leaf nets
     - Hold buffers
     - Outcome
   * - J1
     - Leaves by halving a gate's registers until a group holds eight
     - 2,485
     - 1,191
     - Dropped: 443 more leaves than J2's cut
   * - J2
     - Leaves cut at multiples of eight
     - 2,042
     - 1,081
     - Kept the cut. The SRAM clocks arrived ahead of the lanes; from J5
       on their lead is set on purpose
   * - J3
     - J2 with leaves bounded to a span of 120 um
     - 3,577
     - 2,054
     - Dropped: 1,535 more leaves and twice the hold buffers of J2
   * - J4
     - J2 with leaves bounded to 250 um
     - 2,471
     - 2,026
     - Dropped: more leaves and hold buffers than J2
   * - J5
     - J2 with groups split by load alone, SRAM clocks 0.25 ns ahead of the
       lanes
     - 2,289
     - 2,208
     - Kept the load split; the SRAM inputs took the hold repair
   * - J6
     - J5 with the SRAM clocks 0.8 ns ahead and early subtrees padded
     - about 2,180
     - 592
     - Kept; routed as L1
   * - J7
     - J6 with the SRAM clocks 0.25 ns ahead
     - about 2,180
     - 2,014
     - Dropped: about 1,400 more hold buffers at the SRAM inputs
   * - L1
     - J6 routed to GDS
     - 2,181
     - 957
     - 79.37 mW in the window (run Q3), clock network 11.91 mW, setup
       +0.330 ns; dropped for power
   * - L3
     - L1 with smaller clk_core leaf, middle and root cells
     - 2,080
     - 808
     - 77.93 mW (run Q4), clock network 10.69 mW; dropped: clk_fab
       1.633 ns at slow, over release 1.1's 1.591 ns
   * - L4
     - L3 with the stronger clk_fab cells of section 17.1, and each gate
       and gate root beside its region driver
     - 2,080
     - 757
     - Kept: release 1.3's layout, 77.53 mW (run Q5), clock network
       10.39 mW, clk_fab 1.445 ns

The leaf counts of J6 and J7 are given as about 2,180: they had the cells and
cut of L1, whose routed count is 2,181, and their own count was not kept.
Runs Q3, Q4 and Q5 are the sign-off command's power, slack, clocks and
electrical checks alone on each layout (``signoff run --only``); they all
passed. From L1 to L3 the smaller clk_core cells took 1.22 mW off the clock
network. From L3 to L4 the clock network lost another 0.30 mW and the block
0.40 mW; the stronger clk_fab cells and the gates beside their region
drivers came in one run, so their shares are not separated. With a gate
beside its region driver, the long wire out to its registers is on the gate
root's net, which toggles only while the gate is enabled.

4.2 Plan against the built tree
-------------------------------

.. image:: clock_tree_l4.png
   :width: 600

The picture shows the routed layout L4, drawn as in section 3: red lines join
each buffer of the ungated tree of clk_core to its driver, orange lines the
clock gates, blue lines the subtrees below the gates and free-register
buffers, and green lines clk_fab from its west pin. It was drawn by
scripts/clock_tree_picture.py (make clock-tree-report) and is committed as
generated.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (K8)
     - Plan (section 17.2)
     - Release 1.3 (L4)
   * - Latest clk_core sink, slow / fast (ns)
     - 2.478 / 1.001
     - about 2.36 / 0.95 with the derates
     - 2.321 / 0.992
   * - Latest clk_fab sink, slow / fast (ns)
     - 2.163 / 0.845
     - about 1.6 at slow
     - 1.445 / 0.672
   * - Arrival spread over the clk_core registers, slow / fast (ns)
     - 0.908 / 0.339
     - about 0.35 at slow
     - 0.390 / 0.174
   * - Arrival spread over all clk_core sinks, SRAM clocks included,
       slow (ns)
     - 1.231
     - about 1.15 (0.8 ns SRAM lead)
     - 1.192
   * - Arrival spread over the clk_fab registers, slow (ns)
     - 0.472
     -
     - 0.297
   * - clk_core leaf nets, sinks per leaf net
     - 3,428, 4.21
     - about 1,950, 7.4
     - 2,080, 6.94
   * - Clock buffers, clk_core + clk_fab
     - 4,960 (4,693 + 267)
     -
     - 3,220 (3,038 + 182)
   * - Clock gates (spare gates not counted)
     - 316
     - 316
     - 316
   * - Hold buffers
     - 3,967
     - at most 2,756
     - 757
   * - Clock network power at sign-off, in the window (mW)
     - 13.37 (run C5)
     -
     - 10.39 (run C6)

The plan's figures are those of the specification, section 17.2, with the
about 0.11 ns of the report's 5% derates added. The buffers of L4 by cell are
391 sg13g2_buf_1, 936 sg13g2_buf_2, 1,059 sg13g2_buf_4, 730 sg13g2_buf_8 and
104 sg13g2_buf_16, against K8's 3,710 sg13g2_buf_4, 1,229 sg13g2_buf_8 and 21
sg13g2_buf_16. For 14,443 clk_core sinks the tree has 2,080 leaf nets and
3,038 buffers in all, 4.75 sinks a buffer (K8: 3.08). The report's table of
clk_core at the slow corner, by level from the pin (a level counts every cell
of the path, the balancing cells included), reads:

.. code-block:: text

   clk_core  sinks 14443  gates 296  buffers 3038  leaf nets 2080  insertion min 1.129 max 2.321 ns  spread 1.192 ns
     registers 14437  insertion min 1.932 max 2.321 ns  spread 0.390 ns  sinks per leaf net 6.94
     spare gates 17  clock input min 1.826 max 2.007 ns
     level    sg13g2_buf_1 sg13g2_buf_16  sg13g2_buf_2  sg13g2_buf_4  sg13g2_buf_8    gates    sinks   min ns   max ns
     7                   0             8             0             0             7        0        5    1.129    1.173
     8                   0             0             0             0            35       50        1    1.374    1.374
     9                  43             8             0             2             5      246        0        -        -
     10                149            59             1            24            76        0        0        -        -
     11                 15             7            26           142           291        0      712    1.955    2.205
     12                 90             0           551           568           199        0     8793    1.932    2.311
     13                 59             0           346           270            35        0     4932    1.942    2.321
     buffers below clock gates 2883
     clock gate input min 1.219 max 1.385 ns, gate to latest sink min 0.665 max 1.023 ns

The six sinks at levels 7 and 8 are the SRAM clocks, 0.8 ns ahead of the
lanes by design (section 17.1). The rows of levels 1 to 6 are left out of
the excerpt: they hold 22 cells, the root, trunk, taps and branches (13
sg13g2_buf_16) and the branches' balancing cells (9 sg13g2_buf_2).

4.3 Targets of the release
--------------------------

- Insertion: clk_core 2.321 ns at slow, within the 2.4 ns plan; clk_fab
  1.445 ns, within release 1.1's 1.591 ns; both within 2.7 ns at both corners.
  The host port registers of clk_fab lie within the clk_fab register spread
  of 0.297 ns, so within 0.5 ns of their mean arrival; the sign-off clocks
  check reads a port skew of 0.190 ns.
- Balance: the clk_core registers spread over 0.390 ns at slow, within
  release 1.1's 0.53 ns, and hold takes 757 buffers against release 1.1's
  2,756. Over all clk_core sinks, the six SRAM clock pins included, the
  spread is 1.192 ns, since the SRAM clocks lead the lanes by 0.8 ns on
  purpose. By that measure, which was the one of release 1.1's 0.53 ns and
  release 1.2's 1.23 ns, the target is missed. With the SRAM clocks 0.25 ns
  ahead (run J7) the same tree needed about 1,400 more hold buffers at the
  SRAM inputs, which is the repair that the balance target is meant to
  avoid, so the lead was kept.
- Leaves: 6.94 sinks a clk_core leaf net, not eight. The kit's fanout limit
  of eight binds every clock net, so eight on average needs every leaf
  full. Each of the 296 gate copies and each region's free-register group
  ends on a short leaf unless its count is a multiple of eight, and the
  load bound halves wide groups, so the 14,437 registers take 2,080 leaves
  where 1,805 would hold them at eight. The target is missed.
- Power: the clock network takes 10.39 mW at sign-off in the window against
  13.37 mW in release 1.2 (runs C6 and C5), and the block 77.53 mW against
  the goal of 77.6 mW (runs/power.rst, section 4).

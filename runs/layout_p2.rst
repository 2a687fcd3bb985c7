===========================================
Run P2: congestion, clock tree and routing
===========================================

1 Run
=====

P2 took the six-lane design from synthesis to GDS on commit 4688d49's RTL
(the shortened multiplier stage), the outline of the measured area (die
2,535.36 x 1,950.48 um, 45.9%), and the flow's fixes below. A rebuild from
the floorplan takes about 4.5 minutes on eight threads.

2 Causes and fixes
==================

The congestion map, the picture and the wire length per net of run P1 gave
three causes.

- Chain order. Two sorts of the scan stitch ran in the wrong order, so each
  chain ran in x order across the whole die height. Chain hops held 4.5 m of
  wire, with 9,333 hops over 100 um, most of it over the SRAM strips, where
  only TopMetal1 runs upright. After the fix they hold 0.43 m, with 324 hops
  over 100 um.
- scan_en tree. It was clustered in chain order on a placement that was then
  redone, so its leaf nets spanned up to 2,300 um. It is now built after the
  last global placement, by splitting the sinks by position.
- Fences. Regions sized to their own cells left each band and the spine region
  near full, and the placer put about 16,000 buffers outside them, far from
  their nets. The lane regions now cover their bands (fill 0.51 to 0.57), the
  spine region covers the spine between two 40 um channels (fill 0.32), 60 um
  stay free at the outer band ends, and the regions are released before the
  first repair, so repair and clock buffers stand beside their nets.

The clock tree uses leaf clusters of at most eight sinks within 100 um, and
each SRAM clock is taken from the branch closest to 0.25 ns ahead of its
registers (0.14 to 0.33 ns of lead). The ECO stage repairs slew, capacitance,
setup and hold on the extracted wires.

3 Before and after
==================

The table compares P1 with P2 at the slow corner in func, from the flow's own
reports (nominal extraction after routing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P1
     - P2
   * - Buffers added by global placement
     - about 16,000
     - 0
   * - Placement wire length
     - 15.9 m
     - 7.3 m
   * - Setup after the clock tree (WNS / TNS)
     - -0.969 / -410.7 ns
     - +0.243 / 0 ns
   * - Setup at global route
     - -1.251 ns
     - +0.592 ns
   * - Global route overflow
     - 566,733
     - 170, all on edges with free tracks
   * - clk_core buffers, levels
     - 6,046, 13
     - 3,888, 11
   * - clk_core insertion delay, slow / fast
     - 2.11 to 3.19 ns after the tree
     - 1.909 / 0.831 ns routed
   * - Routed setup, slow / fast
     - not reached
     - +0.402 / +2.84 ns
   * - Routed hold, slow / fast
     - not reached
     - +0.322 / +0.128 ns
   * - Router and antenna violations
     - not reached
     - 0 and 0
   * - Routed wire
     - not reached
     - 9.11 m, none on TopMetal2

4 What failed next
==================

The sign-off run S1 on this layout is recorded in signoff_s1.rst.

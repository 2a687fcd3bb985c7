=============================
Rovuma-BSE integration notes
=============================

1 Block
=======

Rovuma-BSE is delivered as one flat hard macro, rovuma_bse, on IHP SG13G2. It
uses Metal1 to Metal5 and TopMetal1 and leaves TopMetal2 to the chip grid.
Figures marked with a run come from that run's record. The release run S5
rebuilt run R2's layout byte for byte, so the figures of runs R2, C1, S4, E2
and S5 all hold for release 1.0, and the release run S6 rebuilt run P12's, so
those of runs P12, C3, E3 and S6 hold for release 1.1. The layout of release
1.2 is run K8; the recorded sign-off run C5 rebuilt it byte for byte, and
the release run S7 of commit 44489d8 rebuilt it again, so the figures of
runs K8, C5, E6 and S7 all hold for release 1.2. The layout of release 1.3 is
L4; the recorded sign-off run C6 rebuilt it byte for byte, so the figures of
runs L4, Q5, C6, E7 and the release run S9 hold for release 1.3
(runs/release_s8.rst). Its pins and scan chains are those of run P12, since
the layouts are the same up to the spare cells and the clock tree. Release
1.4 is layout F3, layout L4 changed in the metal and via layers alone
(section 11.1); its cells, fill, pins, outline, power grid and TopMetal1
and TopMetal2 are those of L4, so every figure below holds for it unless
section 11.1 gives another. The main figures of release 1.3 are given
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Outline
     - 2,535.36 x 1,950.48 um (run C6)
   * - Contents
     - Six RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, 99,446 cells without fill,
       1,083 of them spare cells (layout L4)
   * - Layers
     - Metal1 to TopMetal1, no wire on TopMetal2 (run C6)
   * - Supplies
     - VDD and VSS, 1.2 V nominal, 1.08 V at the slow and 1.32 V at the fast corner
   * - Power at the operating point, 200 kHz steps
     - 77.53 mW at the typical corner (run C6); 81.17 mW in release 1.2,
       81.73 mW in release 1.1 and 100.53 mW in release 1.0 (runs C5, Q2, Q1)
   * - Power over the whole sign-off workload
     - 36.24 mW (run W6); 38.32 mW in release 1.2 (W5), 38.94 mW in
       release 1.1 (S6), 72.65 mW in 1.0 (S5)
   * - Clocks
     - clk_core at 144 MHz and clk_fab at 100 MHz, asynchronous to each other
   * - Sign-off
     - Release 1.3 signed off with SIGNOFF PASS (run S9). Release 1.2 passed
       every check but the power goal (runs C5 and S7); release 1.1 was signed
       off with SIGNOFF PASS (run S6)

1.1 Release 2.0
---------------

Release 2.0 is a new layout, M4, of the revision 2 RTL, built at 6.25 ns
and signed off as two parts: the 160 MHz part and the 144 MHz part of the
earlier releases. It drops into the place of release 1.4.1. What changes
for the chip is given below; everything else in these notes holds for both
parts unless a section names one.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 160 MHz part
     - 144 MHz part
   * - clk_core period in func
     - 6.25 ns
     - 6.944 ns
   * - Step strobe period, step rate
     - 720 clk_core cycles, 4.5 us, 222.2 kHz
     - 720 clk_core cycles, 5 us, 200 kHz
   * - Functional SDC of the views
     - rovuma_bse_func_160.sdc
     - rovuma_bse_func_144.sdc
   * - Coefficients of a time constant (specification, section 20.5)
     - 0.9 times the 5 us values, kq / 2^charge_shift = 9,007 / C
     - As before, 10,008 / C
   * - Setup, hold at slow / fast (sign-off runs C10 and C11)
     - +0.153 ns, +0.244 / +0.092 ns
     - +0.826 ns, +0.244 / +0.092 ns
   * - Power in the ten-step window, energy per step
     - 85.58 mW, 385.1 nJ
     - 77.10 mW, 385.5 nJ
   * - Static IR drop, worst rail
     - 0.739 mV
     - 0.665 mV
   * - Insertion delay clk_core, clk_fab at slow
     - 2.448, 1.550 ns
     - 2.448, 1.550 ns

The outline, pin names, edges, layers, places and shapes are release
1.4.1's: the LEF pins and obstructions of release 2.0 compare equal with
release 1.4.1's (make compare-views). The fabric clock, the port budgets, the
insertion cap, the routing layers, the supplies, the scan plan of eight
chains and the throughput of 384 slots a step stay as they were. The
Liberty models keep every arc of release 1.4.1 and add none, and every
table changes with the new layout: the largest change is +1.447 ns at the
slow corner and +0.467 ns at the fast corner, both on the setup constraint
of scan_in[6], which shift alone uses. The scan chains are restitched on the
new placement (8 chains of 1,899 and 1,900 flops), and the scan DEF among
the views lists every element of each chain, the lockup latch included. The
spare cell clusters, spare flops and spare clock gates of release 1.3 stay.

1.2 Rovuma-BSE 448
------------------

Release 3.0 adds Rovuma-BSE 448, the macro rovuma_bse_448, a derivative of
the engine with seven lanes at 160 MHz for testers of 1,000 V class packs.
It is built from the same RTL under its own cell name, with every instance
path below the top as in rovuma_bse, and has an outline and pin places of
its own (Rovuma-BSE specification, section 21). make LANES=7 builds it in
build/flow448. The items that differ from the 160 MHz part of rovuma_bse
are given below. Figures of the routed layout are those of layout N1 (runs
N1 and V4); power and IR drop are those of the derivative's recorded
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - rovuma_bse, 160 MHz part
     - rovuma_bse_448
   * - Die
     - 2,535.36 x 1,950.48 um
     - 2,707.20 x 2,082.78 um
   * - Core
     - 2,476.80 x 1,905.12 um
     - 2,648.64 x 2,037.42 um
   * - Lanes, SRAMs, cell slots
     - 6, 6, 384
     - 7, 7, 448
   * - INFO
     - 32'h00000206
     - 32'h00000207
   * - BITMAP packet
     - 13 beats
     - 15 beats
   * - DAC frame
     - 98 beats (96 voltage beats and 2 total beats)
     - 114 beats (112 voltage beats and 2 total beats)
   * - Power goal in the ten-step window
     - 86.2 mW, 388 nJ a step
     - 100.6 mW, 452.7 nJ a step
   * - Power measured in the window
     - 85.58 mW (section 1.1)
     - 98.36 mW, 442.6 nJ a step (run C12)
   * - Static IR drop, worst rail
     - 0.739 mV (section 1.1)
     - 0.624 mV on VDD, 0.052% (run C12)
   * - Setup, hold at slow / fast
     - +0.153 ns, +0.244 / +0.092 ns (section 1.1)
     - +0.271 ns, +0.249 / +0.089 ns
   * - Insertion delay clk_core, clk_fab at slow
     - 2.448, 1.550 ns (section 1.1)
     - 2.528, 1.510 ns (fast 1.112, 0.691 ns)
   * - Cells without SRAMs and fill
     - 99,972 (layout M4)
     - 113,748 (layout N1)
   * - Scan chains
     - 8 chains of 1,899 and 1,900 flops
     - 8 chains of 2,125 and 2,126 flops (17,004)

Every signal pin keeps its edge, layer, shape and order along the edge.
The places come from the derivative's own pin list, which follows its
tiles. The spans of the pin centres along each edge, from the south-west
corner, are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 56 24

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - Metal3
     - Host ports, step_strobe, clk_fab, rst_fab_n (73 pins), beside
       lane 1's band
     - y 1,052.52 to 1,328.46
   * - East
     - Metal3
     - dac\_* (67 pins), beside lane 5's band
     - y 771.96 to 1,018.92
   * - South
     - Metal2
     - clk_core, rst_core_n and the scan ports (20 pins), at the spine
     - x 1,255.20 to 1,773.60

The supply pins are TopMetal1 straps and ring sides as in section 3.2, on
the same pitch from the same west start, from y 8.68 to 2,074.10 um: VDD
has 35 straps at 85.18 + 75.00 k um and ring sides at 15.28 and
2,686.92 um, VSS 36 straps at 47.68 + 75.00 k um and ring sides at 22.28
and 2,679.92 um. The clocks, modes,
port budgets (section 6), insertion cap of 2.7 ns and the balancing of
section 5.3, the supplies and their shares of the IR-drop limit, the
routing layers (Metal1 to TopMetal1, TopMetal2 free), the resets and the
power-up sequence (section 7), and the scan plan are those of the 160 MHz
part. The host writes 448 slots at power-up, and the step strobe has the
160 MHz part's period of 720 clk_core cycles (4.5 us). The coefficient rules
of a 4.5 us step apply (Rovuma-BSE specification, section 20.5).

make LANES=7 views builds the views below into build/flow448/views/, with
the contents of section 2.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File
     - Content
   * - rovuma_bse_448.gds
     - Layout merged with the kit's cell and SRAM layouts, without metal
       fill
   * - rovuma_bse_448.lef
     - Outline, pins and obstructions
   * - rovuma_bse_448_slow.lib, rovuma_bse_448_fast.lib
     - Timing models at the slow and fast corners
   * - rovuma_bse_448.v, rovuma_bse_448_physical.v
     - Netlist with the scan chains, without and with the physical-only
       cells
   * - rovuma_bse_448_rcmax.spef, rovuma_bse_448_rcmin.spef
     - Parasitics at maximum and minimum RC
   * - rovuma_bse_448_func_160.sdc, rovuma_bse_448_shift.sdc
     - Constraints of func at 160 MHz and of shift, as read on the routed
       block
   * - rovuma_bse_448_insertion_slow.rpt, rovuma_bse_448_insertion_fast.rpt
     - Clock insertion delay to every flop and SRAM clock pin, one file a
       corner
   * - rovuma_bse_448_scan.def
     - Every element of each scan chain
   * - manifest.rst
     - Each view's file, size and SHA-256, the commit and the run that
       built the set

1.3 Reset crossings of the host link
------------------------------------

The current RTL changes the reset paths of the host link and the core domain
alone. Both reset ports enter through clk_fab, which closes the host port
before any logic behind it is reset, and the port opens again only after
clk_fab has seen the clk_core side of the link leave reset (Rovuma-BSE
specification, section 13). What the chip sees at the ports is given below
(Rovuma-BSE interface, sections 2 and 9).

- Either reset closes the host port after the second clk_fab edge after its
  fall, so host_in_tready is 0 from the third edge until after the release,
  and host_out_tvalid too for a fab reset. The beats transferred at the
  first two edges are lost.
- The core domain takes the core reset from clk_fab, at the fourth clk_core
  edge after the reset has crossed from clk_fab edge 2, so its registers are
  reset within 52 ns of the fall of rst_core_n (49 ns for the 160 MHz part).
- host_in_tready rises just after the eighth clk_fab edge after the later
  release at the latest.
- Either reset is held low for at least 100 ns with both clocks running,
  and a released reset stays high for as long before it falls again
  (section 7).

The outline, pins, layers, supplies, clocks, port budgets and scan plan
stay as they were. The LEF pins and obstructions of both macros compare
equal with release 3.0's (make compare-views). The Liberty models add no
arc and drop two, the setup arcs of rst_core_n and rst_fab_n to clk_core,
since both ports now reach clk_fab registers alone. The figures of the new
layouts are given below, from sign-off run S15 for the engine and S15d for
the derivative, with the insertion delay from the own check of S15.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - rovuma_bse, 160 MHz part
     - rovuma_bse, 144 MHz part
     - rovuma_bse_448
   * - Setup at slow, hold at slow / fast
     - +0.355 ns, +0.234 / +0.064 ns
     - +1.028 ns, +0.234 / +0.064 ns
     - +0.253 ns, +0.213 / +0.093 ns
   * - Power in the ten-step window, energy per step
     - 85.87 mW, 386.4 nJ a step
     - 77.36 mW, 386.8 nJ a step
     - 98.47 mW, 443.1 nJ a step
   * - Static IR drop, worst rail
     - 0.628 mV, 0.052%
     - 0.565 mV, 0.047%
     - 0.934 mV, 0.078%
   * - Insertion delay clk_core, clk_fab at slow
     - 2.257, 1.561 ns
     - 2.257, 1.561 ns
     - 2.698, 1.446 ns
   * - clk_fab minimum period in the slow Liberty model
     - 8.19 ns (release 3.0: 7.85 ns)
     - the same model
     - 8.09 ns (release 3.0: 7.00 ns)
   * - Cells without SRAMs and fill
     - 99,685 (layout M6)
     - the same layout
     - 114,559 (layout N3)
   * - Scan chains
     - 8 chains of 1,899 and 1,900 flops
     - the same layout
     - 8 chains of 2,125 and 2,126 flops

2 Hand-off views
================

The Makefile builds the views below from the routed database into
build/flow/views/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - rovuma_bse.gds
     - Layout merged with the kit's cell and SRAM layouts, without metal fill
   * - rovuma_bse.lef
     - Outline, pins with their antenna areas, obstructions on Metal1 to
       TopMetal1 over the whole outline
   * - rovuma_bse_slow.lib
     - Timing model at 1.08 V, 125 C and maximum RC
   * - rovuma_bse_fast.lib
     - Timing model at 1.32 V, -40 C and minimum RC
   * - rovuma_bse.v
     - Netlist with the scan chains stitched, without physical-only cells
   * - rovuma_bse_physical.v
     - The same netlist with the physical-only cells
   * - rovuma_bse_rcmax.spef, rovuma_bse_rcmin.spef
     - Parasitics at maximum and minimum RC
   * - rovuma_bse_func.sdc, rovuma_bse_shift.sdc
     - Constraints of each mode as read on the routed block
   * - rovuma_bse_insertion_slow.rpt, rovuma_bse_insertion_fast.rpt
     - Clock insertion delay to every flop and SRAM clock pin, both clocks,
       with the minimum, the maximum and the 2.7 ns cap, one file a corner
   * - manifest.rst
     - Each view's file, size and SHA-256, the commit and the run that built
       the set

The LEF, the netlist and the GDS agree on every pin name, edge and layer, and
each Liberty model agrees with the block's own timing within the tolerance
of section 10.3 (Views check, section 2).

3 Pins
======

3.1 Signal pins
---------------

The signal pins are placed on three edges, as listed below. Every pin is a
0.20 x 0.72 um rectangle that touches its edge, and the span is the range of
pin centres along the edge, measured from the south-west corner in the LEF
of run P12.

.. list-table::
   :header-rows: 1
   :widths: 9 10 55 26

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - Metal3
     - host_in_tdata[31:0], host_in_tvalid, host_in_tlast, host_in_tready,
       host_out_tdata[31:0], host_out_tvalid, host_out_tlast,
       host_out_tready, step_strobe, clk_fab, rst_fab_n (73 pins)
     - y 731.22 to 1,007.16
   * - East
     - Metal3
     - dac_tdata[63:0], dac_tvalid, dac_tlast, dac_tready (67 pins)
     - y 706.02 to 952.98
   * - South
     - Metal2
     - clk_core, rst_core_n, scan_en, scan_mode, scan_in[7:0],
       scan_out[7:0] (20 pins)
     - x 1,008.48 to 1,526.88

Every input and output has a register next to its pin, and dac_tready feeds
only a skid buffer, so the block adds no logic to the chip's paths
(Rovuma-BSE interface, section 1).

3.2 Supply pins
---------------

The supply pins are vertical TopMetal1 straps from y 8.68 to 1,941.80 um,
given below. The outer straps are the vertical sides of the block's supply
ring.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Net
     - Straps
     - Positions (left edge, um)
     - Width
   * - VDD
     - 33 straps, 2 ring sides
     - 85.18 + 75.00 k, ring at 15.28 and 2,515.08
     - 3.2 um, ring 5.0 um
   * - VSS
     - 33 straps, 2 ring sides
     - 47.68 + 75.00 k, ring at 22.28 and 2,508.08
     - 3.2 um, ring 5.0 um

4 Power
=======

4.1 Connection to the chip grid
-------------------------------

The chip's TopMetal2 grid runs over the whole block, which has no shape on
TopMetal2. Its horizontal straps join the block's TopMetal1 straps of the
same net by TopVia2 at every crossing. A 3.2 um strap holds one column of
TopVia2 cuts (0.9 um cuts with 0.5 um enclosure), so a crossing has as many
cuts as the chip strap's width allows along the block's strap. Crossings
must be at most 300 um apart along each strap (section 4.2). The LEF
obstructs TopMetal1 over the whole outline apart from the straps, so TopVia2
lands on the straps only. The SRAM supplies VDD! and VDDARRAY! are tied to
VDD inside the block, which has no other supply.

4.2 Static IR drop
------------------

The limit of 2% per rail is shared between the block and the chip, since
their drops add. The shares are given below, at 1.2 V.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - Drop
     - Share
   * - Limit per rail (Rovuma-BSE specification, section 16)
     - 24 mV
     - 2%
   * - Block, measured from its TopMetal1 pins, worst rail, at the
       operating point
     - 0.52 mV (run C6)
     - 0.043% (run C6)
   * - Block's share
     - 6 mV
     - 0.5%
   * - Chip's share, from its supply to the block's TopMetal1 pins
     - 18 mV
     - 1.5%

The block's drop was measured at its power at the operating point,
77.53 mW in ten steps at the 200 kHz step rate (run C6), with every
TopMetal1 pin shape fed, so it leaves out the drop along the straps between
the chip's crossings. A rail then carries about 65 mA over 35 straps, 1.8 mA
a strap and 1.0 uA per um of strap, and a 3.2 um TopMetal1 strap has
6.6 mohm/um at 0.021 ohm/sq, so crossings 300 um apart add 0.08 mV. Over the
whole sign-off workload the block draws less than half of that. The block's
share holds several times its measured drop, which covers that and a busier
workload. The chip's drop is taken at the worst block pin with the block
drawing the operating-point power above.

5 Clocks
========

5.1 Clocks and modes
--------------------

The block has two clocks, listed below. The only paths between them are
inside the block, through its synchronizers and the lockup latch of the
scan chains.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 14 42

   * - Clock
     - Pin
     - func
     - shift
     - Ports timed on it
   * - clk_core
     - South
     - 6.25 ns (160 MHz part) or 6.944 ns (144 MHz part)
     - 40 ns
     - step_strobe, dac\_*, scan_in, scan_out
   * - clk_fab
     - West
     - 10 ns (100 MHz)
     - 40 ns, in phase with clk_core
     - host_in\_*, host_out\_*

5.2 Insertion delay
-------------------

Clock insertion delay is capped at 2.7 ns to every flop and SRAM clock pin,
both clocks and corners (Rovuma-BSE specification, section 17). The table
gives the latest arrival of the per-pin report, which times the block with
the SDC's 5% derates and its driving cell on the clock pin, and the range of
the models' clock tree arcs, which are nominal from an ideal edge at the
pin.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Clock
     - Corner
     - Latest sink, per-pin report
     - Models' clock tree, earliest to latest
   * - clk_core
     - slow
     - 2.321 ns (run C6)
     - 1.021 to 2.156 ns (run C6)
   * - clk_core
     - fast
     - 0.992 ns (run C6)
     - 0.446 to 0.925 ns (run C6)
   * - clk_fab
     - slow
     - 1.445 ns (run C6)
     - 1.036 to 1.319 ns (run C6)
   * - clk_fab
     - fast
     - 0.672 ns (run C6)
     - 0.472 to 0.620 ns (run C6)

The latest sinks of release 1.1 were 2.530 and 1.046 ns on clk_core and
1.591 and 0.678 ns on clk_fab, at the slow and the fast corner (run P12), and
its models' clock trees ran from 1.802 to 2.303 ns on clk_core at the slow
corner. Release 1.2 had 2.478 and 1.001 ns on clk_core and 2.163 and
0.845 ns on clk_fab (run K8), and its models' clock trees ran from 1.132 to
2.304 ns on clk_core at the slow corner. Release 1.3 builds every level of
both trees by script and balances the gated subtrees against each other
(Rovuma-BSE specification, section 17). The earliest clk_core sinks are the
six SRAM clock pins, which lead the lanes' registers by about 0.8 ns on
purpose; the registers of clk_core arrive within 0.390 ns of each other at
the slow corner. A chip tree balanced to the models of an earlier release
must be balanced again to the release 1.3 models.

The sign-off command holds the registers on port paths within 0.5 ns of each
clock's mean arrival, and release 1.3 meets that on both clocks, within
0.190 ns (run C6).

5.3 Balancing on the chip's tree
--------------------------------

Port budgets count from the mean clock arrival at the block's registers, so
the chip's tree must bring each edge to the registers that face the block at
that same time. For clk_core these are the timebase's register that drives
step_strobe and the DAC channel sequencer's registers on the dac\_ port, and
for clk_fab those of the fabric's host link. The chip's tree builder takes
the block's clock pin as a sink with the delay of the models' clock tree
arcs at each corner and balances it against those registers. A chip tree
planned with the cap of 2.7 ns for the block's branch adds the difference
between the cap and the block's own delay ahead of the block's pin. The
latest sink of clk_core lies 0.379 ns below the cap at the slow corner
(run C6), against 0.222 ns in release 1.2 (run K8), 0.170 ns in release 1.1
(run P12) and 0.513 ns in release 1.0 (run R2).

6 Port budgets
==============

6.1 Functional mode
-------------------

The budgets of func are the external delays below, in ns. An input budget is
the latest arrival of the chip's data at the pin after the mean clock edge
at the block's registers, and an output budget is what the chip's path from
the pin may take, its setup time included. A minimum of 0 ns means that the
chip's input data must not change before that edge, and that the chip's
capture of an output must need no hold time after it.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
   * - host_in_tdata, host_in_tvalid, host_in_tlast, host_out_tready
     - clk_fab
     - 4.5 / 0.0
     -
   * - host_out_tdata, host_out_tvalid, host_out_tlast, host_in_tready
     - clk_fab
     -
     - 4.5 / 0.0
   * - step_strobe
     - clk_core
     - 3.5 / 0.0
     -
   * - dac_tready
     - clk_core
     - 2.8 / 0.0
     -
   * - dac_tdata, dac_tvalid, dac_tlast
     - clk_core
     -
     - 2.8 / 0.0
   * - rst_core_n, rst_fab_n
     - none
     - Asynchronous, bounded at 6.0 ns inside
     -
   * - scan_in, scan_out
     - none
     - Unused, bounded at 6.0 ns inside
     - Unused, bounded at 6.0 ns inside
   * - scan_en, scan_mode
     - held at 0
     -
     -

6.2 Shift mode
--------------

In shift both clocks run at 40 ns in phase, and scan_mode, scan_en and both
resets are held at 1. The scan ports take a fifth of the period and count
from clk_core, and the functional ports keep their budgets, as given below.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
   * - scan_in[7:0]
     - clk_core
     - 8.0 / 0.0
     -
   * - scan_out[7:0]
     - clk_core
     -
     - 8.0 / 0.0
   * - Host, step_strobe and DAC ports
     - as in func
     - as in func
     - as in func

6.3 Conditions of both modes
----------------------------

The budgets hold under the conditions below, which are those of the block's
constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Driver of every input, load of every output
     - sg13g2_buf_4, 10 fF
   * - Setup uncertainty
     - 0.2083 ns on clk_core, 0.30 ns on clk_fab, 1.20 ns in shift
   * - Hold uncertainty
     - 0.05 ns
   * - Derates
     - 5% early and late on cells and nets
   * - Slew and fanout limits
     - 1.0 ns, 8
   * - Slack in func, slow / fast
     - setup +0.475 / +2.743 ns, hold +0.237 / +0.090 ns (run C6)
   * - Slack in shift, slow / fast
     - setup +3.138 / +4.953 ns, hold +0.237 / +0.090 ns (run C6)

7 Resets
========

Either reset must be held low for at least 100 ns in func with both clocks
running, and once released it must stay high as long before it is asserted
again. The resets can be asserted at any time, alone or together, and
released in any order (Rovuma-BSE interface, section 9). The sequence at
power-up is given below.

1. Hold rst_core_n and rst_fab_n low for at least 100 ns with both clocks
   running, then release them.
2. Wait for host_in_tready, which rises within eight clk_fab cycles after
   the later release.
3. With run = 0, write both words of every slot and the curve table in every
   lane. SRAM contents are undefined at power-up.
4. Write the configuration registers, send a LOAD and a BITMAP packet, and
   set CONTROL.run.
5. Start the step strobe, one rising edge every 720 clk_core cycles: every
   4.5 us on the 160 MHz part and every 5 us on the 144 MHz part.

A core reset alone clears the configuration but keeps the SRAMs, so the host
repeats steps 4 and 5 after it. It can cut a DAC frame without dac_tlast, so
the DAC channel sequencer should be reset with rst_core_n. A fab reset alone
leaves the engine and the DAC stream running, and the host then starts a new
packet. In shift the tester holds both resets high.

8 Scan
======

The block is full scan with eight chains, stitched by location. The chains
are listed below. Chain 0 passes from clk_fab to clk_core through a lockup
latch, so the tester drives both clocks in phase in shift.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Chain
     - Ports
     - Flops
     - Clocks
   * - 0
     - scan_in[0] to scan_out[0]
     - 1,890 (run P12)
     - 748 on clk_fab, lockup latch scan_lockup_0, 1,142 on clk_core
   * - 1 to 4
     - scan_in[i] to scan_out[i]
     - 1,890 each (run P12)
     - clk_core
   * - 5 to 7
     - scan_in[i] to scan_out[i]
     - 1,889 each (run P12)
     - clk_core

The 76 spare flops are on no chain (section 11). All eight chains were
shifted through in simulation of the routed netlist, each flop at its listed
place in its chain (run C6). The test
controls are set as below in each phase.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port
     - func
     - shift
     - capture
     - Use
   * - scan_mode
     - 0
     - 1
     - 1
     - Bypasses the reset synchronizers
   * - scan_en
     - 0
     - 1
     - 0
     - Selects scan data, forces every clock gate on
   * - rst_core_n, rst_fab_n
     - functional
     - 1
     - 1
     - Held by the tester

The SRAMs are not on the chains and their BIST ports are tied off inside the
block. Their enables can be active while the chains shift, so SRAM contents
are not kept through a scan test.

9 Layout checks, fill and density
=================================

The results of the layout checks are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - DRC, the kit's main rules
     - 0 markers (run C6)
   * - Router violations
     - 0 (run C6)
   * - LVS
     - Clean (run C6)
   * - DRC, the kit's extra rules
     - 0 markers of 862 rules (run E7, on release 1.3's layout)
   * - Density rules
     - Not run, left to the chip
   * - Metal fill
     - None in the block, left to the chip

The rows of the block hold filler cells but no metal fill on any layer, and
its density was not checked. The chip fills the block's area with its own on
the merged GDS, since the LEF obstructs every layer over the whole outline
and a fill drawn from the abstract would leave the block empty. Fill inside
the outline must keep the kit's spacing to the block's shapes and join none
of its nets. The chip then runs the kit's density and extra rules over the
whole die. The LEF gives antenna areas for every pin, so the chip's antenna
check counts the block's side of each net.

10 Liberty models
=================

10.1 Content
------------

The layout tool writes each model from the routed block at its corner, with
the func constraints read without their driving cells. The model holds the
arcs below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Arc
     - Content
   * - Setup and hold of inputs
     - The block's checks under its 5% derates, by the slews at the clock
       and data pins
   * - Clock-to-output
     - Nominal, in a late and an early arc, by the clock pin's slew and the
       output load
   * - Clock tree
     - Nominal earliest and latest arrival at the flop, latch and SRAM
       clock pins, clock gates excepted
   * - Limits
     - Pin capacitance, 1.0 ns maximum transition, 0.30 pF maximum load on
       outputs, minimum period and pulse width on the clock pins

10.2 What the models leave out
------------------------------

The models leave out the items below, which the chip covers by its own
constraints or not at all.

- OCV on delays. Clock-to-output and clock tree arcs are nominal, so the
  chip applies its own derates to them. Setup and hold arcs hold the block's
  derates already, so the chip applies none to them.
- Clock uncertainty, which the chip sets on its clocks.
- Hold and removal on rst_core_n, rst_fab_n and scan_in, which func makes
  false. The resets' setup and recovery arcs are the register checks, not
  the 6.0 ns bound of the SDC.
- Arcs on scan_en and scan_mode, which func holds at 0. Shift has no model
  of its own, and its scan port arcs are those of func.
- Paths between clk_core and clk_fab, which stay inside the block.
- Power, leakage and internal alike, and crosstalk.

10.3 Agreement with the block
-----------------------------

Each model is compared with the block's own timing of the same routed
database and SPEF, at ideal edges with no load and at 0.3294 ns slews with
0.18 pF in total on each output, for every setup, hold, clock-to-output and
clock tree arc. The tolerance is 10 ps, a fifth of the 50 ps hold
uncertainty, so that a model error within it takes at most a fifth of the
margin that the uncertainty gives a hold check at the chip. The worst
differences were 3.3 ps at the slow corner, on the late clock-to-output
arc of scan_out[4], and 1.5 ps at the fast corner, on that of scan_out[6]
(run C6, ``make view-checks``). Release 1.2 had 4.7 and 1.9 ps (run C5),
release 1.1 9.3 and 2.1 ps (run P12) and release 1.0 4.8 and 1.7 ps (run
R2).

11 Spare cells
==============

The block holds 1,083 spare cells in 19 clusters of 57, so that a fix can be
made in the metal layers alone (Rovuma-BSE specification, section 15.4).
Each cluster holds 10 inverters, 8 NAND2, 8 NOR2, 4 multiplexers, 4 AND-OR
gates (a21o), 2 XOR2, 4 buffers, 4 scan flip-flops, 1 clock gate
(sg13g2_slgcp_1) and 12 tie cells. There are two clusters in each lane band,
four along the spine, one by the host link's port registers, one by the DAC
stream's output stage and, from release 1.3, one by the receive FIFO's
clk_fab storage at the south end of the spine. The table gives the middle of
each cluster's cells, the gated clock of its flops and the clock of its
spare gate, as placed in layout L4 (release 1.3). The cells of a cluster lie
in a box of at most 51 x 38 um. Each build lists every spare cell with its
clock net and place among the flow's reports (spares.rpt).

.. list-table::
   :header-rows: 1
   :widths: 18 20 44 18

   * - Cluster
     - Middle, x and y (um)
     - Clock of the spare flops
     - Spare gate's clock
   * - spare_host_0
     - 61.8, 740.9
     - u_host_link.out_skid_gate, clk_fab
     - clk_fab
   * - spare_dac_0
     - 2,481.1, 918.5
     - u_dac_stream.skid_gate, clk_core
     - clk_core
   * - spare_lane0_0
     - 329.0, 1,392.9
     - u_lane[0].lane.current_gate, clk_core
     - clk_core
   * - spare_lane0_1
     - 541.0, 1,581.9
     - u_lane[0].lane.current_gate, clk_core
     - clk_core
   * - spare_lane1_0
     - 300.2, 920.4
     - u_lane[1].lane.current_gate, clk_core
     - clk_core
   * - spare_lane1_1
     - 549.2, 810.8
     - u_lane[1].lane.current_gate, clk_core
     - clk_core
   * - spare_lane2_0
     - 251.0, 240.0
     - u_lane[2].lane.current_gate, clk_core
     - clk_core
   * - spare_lane2_1
     - 599.4, 249.5
     - u_lane[2].lane.current_gate, clk_core
     - clk_core
   * - spare_lane3_0
     - 1,999.8, 1,581.9
     - u_lane[3].lane.current_gate, clk_core
     - clk_core
   * - spare_lane3_1
     - 2,347.4, 1,600.8
     - u_lane[3].lane.current_gate, clk_core
     - clk_core
   * - spare_lane4_0
     - 1,969.0, 946.9
     - u_lane[4].lane.current_gate, clk_core
     - clk_core
   * - spare_lane4_1
     - 2,288.9, 863.7
     - u_lane[4].lane.current_gate, clk_core
     - clk_core
   * - spare_lane5_0
     - 1,971.1, 232.5
     - u_lane[5].lane.current_gate, clk_core
     - clk_core
   * - spare_lane5_1
     - 2,246.8, 211.7
     - u_lane[5].lane.current_gate, clk_core
     - clk_core
   * - spare_spine_0
     - 1,355.8, 481.9
     - u_dac_stream.skid_gate, clk_core
     - clk_core
   * - spare_spine_1
     - 1,226.5, 890.2
     - u_exchange.snapshot_gate, clk_core
     - clk_core
   * - spare_spine_2
     - 1,261.7, 1,364.6
     - u_exchange.snapshot_gate, clk_core
     - clk_core
   * - spare_spine_3
     - 1,439.8, 1,799.3
     - u_solver.current_bank[3].current_gate, clk_core
     - clk_core
   * - spare_fab_0
     - 1,218.2, 155.0
     - u_host_link.rx_fifo.storage[14].entry_gate, clk_fab
     - clk_fab

Every spare cell is named after its cluster, kind and index
(spare_lane3_1_nand2_5), so a cluster is found by a name match in the
database or the timer (get_cells spare_lane3_1_*). Every input but the
clocks and the spare gate's SCE is tied to a tie cell of its own cluster, at
most eight inputs to one tie cell, and every output is open. The flops have
RESET_B high and D, SCD and SCE low, and are on no scan chain. Each flop is
already a sink of the clock tree, on a leaf of a gate that is enabled once a
step or less often, or only under back-pressure, so its clock costs next to
no power. The spare gate has GATE tied low and SCE on the scan enable net of
a nearby clock gate, and its CLK takes a leaf's place below a middle buffer
of its region's free registers, on the ungated clock; its GCLK is open.
Unused, the spare cells take 0.04 mW at the operating point, nearly all of
it in the spare gates' clock inputs (run Q5).

A fix on the routed database takes the spares nearest to the logic that it
changes. It moves each spare input from its tie net to the fix's net and
routes the open output to its loads. A constant comes from a tie cell of the
same cluster, which holds both kinds. A spare flop that needs another enable
has its CLK moved to the spare gate's GCLK, and the spare gate's GATE is
moved from its tie to that enable; one that must load in every cycle, reset
included, has GATE moved to a tie-high output, since the region's free clock
runs during a reset. A flop behind the spare gate is clocked like a leaf's
registers, and the skew to its new peers is then checked. A fix flop keeps
SCD and SCE tied, so it stays off the chains and is not scan tested. The
gates and tie cells are dont_touch in the database. The ECO removes that
mark from the cells it rewires, destroys the wires of the touched nets and
routes them again incrementally. The sign-off configuration of the fix holds
its base layers to the released layout by a [frozen] table that keeps
base_layers, which fails if any cell is added, moved or removed.

11.1 Spare cells used by release 1.4
------------------------------------

Release 1.4 (revision 2 of the Rovuma-BSE interface, section 5.1) is made
by a fix of layout L4 in the metal and via layers alone, layout F3, with the
spare cells of spine_1 and spine_2 (Rovuma-BSE specification, section
15.5). The table below gives what each cluster gave to the fix and what it
still holds.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Cluster
     - Used by release 1.4
     - Left
   * - spare_spine_1
     - 2 NOR2, 1 inverter, 1 NAND2, 1 buffer
     - 9 inverters, 7 NAND2, 6 NOR2, 4 multiplexers, 4 a21o, 2 XOR2,
       3 buffers, 4 flops, the spare gate
   * - spare_spine_2
     - 7 NAND2, 7 NOR2, 2 inverters, 3 multiplexers, 2 a21o, 1 flop (the
       overrun flag), the spare gate
     - 8 inverters, 1 NAND2, 1 NOR2, 1 multiplexer, 2 a21o, 2 XOR2,
       4 buffers, 3 flops

The fix was routed in a session in which every net that it leaves alone was
fixed wiring, and its 69 nets were spliced into L4's DEF. It changed the
masks of Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, as the
GDS comparison of release 1.4.1 measured on F3 rebuilt from release 1.4's
commit (Metal1 is unchanged, since the new Via1 cuts land inside the cells'
pins). TopMetal1, TopMetal2, TopVia1 and TopVia2, the base layers, pins and
outline are those of L4, which the sign-off command's frozen check
confirmed. The new STATUS and INFO bits
enter the decoder's response register through the scan multiplexers of its
bits 3, 8 and 9, so the scan chains are those of L4 and release 1.3's chain
listing holds. The overrun flag is a register that scan does not test.

The hand-off views of release 1.4 are F3's GDS, DEF, netlist and
extraction, with release 1.3's LEF, Liberty and SDC. The fix changes no port
path, and the view checks passed with release 1.3's LEF and Liberty against
F3's layout and extraction (Liberty within 10 ps at both corners). The
worst setup slack of F3 at the slow corner is +0.223 ns (run C7), on the
decoder's read path from addr_held[0] into response bit 7, whose address
register also feeds the fix (release 1.3: +0.475 ns). Power at the operating point, hold, insertion
delay and IR drop are those of release 1.3 within 0.01 mW, 1 ps, 2 ps and
0.01 mV (run C7, insertion delay from make eco-checks; runs/release_14.rst).

11.2 Release 1.4.1
------------------

Release 1.4.1 is the same function as release 1.4 on layout L4, made again
so that the fix changes fewer masks, layout G5 (Rovuma-BSE specification,
section 15.6). It uses the same spare cells as release 1.4 (section 11.1),
and takes address bit 0 for spine_2 from the output of load_slew137430, a
buffer of L4 on the address register's net. The touched nets keep their L4
wiring, and the fix changes the masks of Via1, Metal2, Via2 and Metal3
alone, by the GDS comparison with L4 (make eco-masks). Metal1, Cont and
every base layer, Via3 to TopMetal2, pins and outline are unchanged.

The overrun flag register (spare_spine_2_flop_0) is on scan chain 5, between
u_exchange.resistance_sum[0][15] and u_exchange.voltage_sum[0][15], at
position 1,691. Chain 5 holds 1,890 flops and the other chains 1,890 or
1,889, as before. Its SCE is on the cluster's scan enable net and its clock
is the cluster's spare clock gate, which passes the clock in shift. The
fix's chain listing and a scan DEF of the eight chains are among its views.

The hand-off views of release 1.4.1 are written from G5's routed database by
the main flow's view step, one view a session. Against release 1.3's views,
every LEF pin and obstruction is alike, no Liberty arc is added or removed,
and the largest Liberty change is 1.3 ps at the slow corner (scan_out[7]
clock to output). The manifest names the database and run of each view.

12 Open items
=============

The items below are open.

- The cell count is 2.6 times the requirements' estimate of about 31,000
  cells after synthesis and 3.2 times once routed, with 1,083 spare cells
  among the routed cells (layout L4, Rovuma-BSE specification, section 2.1).
  A lane takes 9,961 synthesized cells in this kit, and six lanes are the
  fewest that give the 384 required slots.
- Power at the operating point is 77.53 mW (run C6), 0.07 mW inside the
  goal of 77.6 mW, so a later change of the block can take it over.
- The kit's density rules were not run, and the block has no metal fill
  (section 9).
- IR drop was measured with every TopMetal1 pin fed (run C6). The drop along
  the straps between the chip's crossings is a calculation (section 4.2).
- Two mutants survive, neither reachable from the ports (Rovuma-BSE
  specification, section 19.2).

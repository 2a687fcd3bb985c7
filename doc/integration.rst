=============================
Rovuma-BSE integration notes
=============================

1 Block
=======

Rovuma-BSE is delivered as one flat hard macro, rovuma_bse, on IHP SG13G2. It
uses Metal1 to Metal5 and TopMetal1, and leaves TopMetal2 to the chip grid. The
outline was fixed at RTL freeze at 2,535.36 x 1,950.48 um (Rovuma-BSE
specification, section 15.1), and the LEF gives it. The block contains six
SRAMs and about 102,000 placed cells, with a supply ring on Metal5 and TopMetal1
inside its edge.

2 Pins
======

The pins are placed on the edges below. West and east pins are on Metal3 and
south pins on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Connects to
   * - West
     - host_in\_*, host_out\_*, step_strobe, clk_fab, rst_fab_n
     - Host link of the fabric and the timebase, beside the middle lane tile
   * - East
     - dac_tdata[63:0], dac_tvalid, dac_tlast, dac_tready
     - DAC channel sequencer, beside the middle lane tile
   * - South
     - clk_core, rst_core_n, scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - Chip clock tree, reset and scan controller, at the center of the edge

Every port has a register next to its pin, so the block adds no logic to the
chip's paths. The chip's logic on each port must fit the external delay that the
block was signed off with (Rovuma-BSE interface, section 1).

3 Clocks and insertion delay
============================

The block has two clocks, listed below. They are asynchronous to each other, and
the only paths between them are inside the block, through its synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - func
     - shift
     - Domain
   * - clk_core
     - 6.944 ns (144 MHz)
     - 40 ns
     - Engine, step_strobe, dac\_ port
   * - clk_fab
     - 10 ns (100 MHz)
     - 40 ns
     - host_in\_ and host_out\_ ports

Clock insertion delay inside the block must be at most 2.7 ns to every flop and
SRAM clock pin, for both clocks at both corners, and is planned at 2.4 ns at the
slow corner. The chip's tree should balance the block's clock pins against the DAC
channel sequencer and the timebase with that figure. The per-pin insertion-delay
report lists the delay to every sink, so the chip team can use the mean or the
extremes as its tree requires. step_strobe and the dac\_ port are timed on
clk_core, so the timebase and the DAC channel sequencer must run on the same
clock as clk_core.

4 Reset sequencing
==================

Each reset must be held low for at least 40 ns with both clocks running, and the
resets can be asserted and released in any order (Rovuma-BSE interface, section
9). The sequence at power-up is given below.

1. Hold rst_core_n and rst_fab_n low for at least 40 ns with both clocks running,
   then release them.
2. Wait for host_in_tready, which rises within eight clk_fab cycles after the
   later release.
3. With run = 0, write every slot's two words and the curve table in every lane.
   SRAM contents are undefined at power-up.
4. Write the configuration registers, including STRINGS and the adjacency map,
   send a LOAD packet and a BITMAP packet, and set CONTROL.run.
5. Start the step strobe, one rising edge every 720 clk_core cycles.

A core reset alone clears the configuration registers but keeps the SRAM, so the
host repeats steps 4 and 5 after it. A core reset can cut a DAC frame without
dac_tlast, so the DAC channel sequencer should be reset together with
rst_core_n. A fab reset alone leaves the engine running, and the host then starts
a new packet.

5 Power
=======

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS. The
chip's TopMetal2 grid connects to them by vias wherever it crosses them, and the
block has no geometry on TopMetal2, so the chip grid can run over the whole
block. The SRAM supplies VDD! and VDDARRAY! are tied to VDD inside the block.

Static IR drop inside the block must stay within 2% per rail (24 mV at 1.2 V), measured
from its TopMetal1 pins. The chip grid's drop down to those pins adds to it, so
the chip team must hold the supply at the pins within the chip's own share of
the budget. The block's own drop was 0.67 mV (0.06%) on the sign-off workload
of 73 mW, fed over every TopMetal1 pin shape (run S1), which leaves almost the
whole budget to the chip grid.

6 Scan
======

The block is full scan with eight chains. In func the tester holds scan_mode and
scan_en at 0. In shift both are 1, both clocks run at 25 MHz, and scan_in[i]
shifts through chain i to scan_out[i]. The chains are of nearly equal length,
about 940 flops each, and the scan report of the routed netlist gives the exact
lengths. A chain can cross from one clock to the other through a lockup latch,
so the tester drives both clocks in phase in shift.

For capture the tester lowers scan_en with scan_mode held at 1. The reset
synchronizers are bypassed while scan_mode is 1, so the resets stay under tester
control, and they must be held high during shift. Every clock gate is forced on
by scan_en. The SRAMs are not on the chains, and their BIST ports are tied off
inside the block. The SRAM enables can be active while the chains shift, so
SRAM contents are not kept through a scan test.

7 Hand-off views
================

The views below are built by the Makefile from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - Layout merged with the kit's cell and SRAM layouts
   * - LEF
     - Outline, pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - Timing model at the slow corner (1.08 V, 125 C) and at the fast corner
       (1.32 V)
   * - Netlist
     - Routed netlist with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed database
   * - SDC
     - One set of constraints for func and one for shift
   * - Insertion-delay report
     - Clock insertion delay to every flop and SRAM clock pin, both clocks,
       slow and fast corners

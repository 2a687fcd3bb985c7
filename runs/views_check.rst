======================================================
Views check: pins and Liberty models against the block
======================================================

1 Run
=====

Two scripts compare the hand-off views with each other and with the routed
block. scripts/check_pins.py reads the LEF, the netlist's top module and the
GDS's pin labels and holds their names, edges and layers to the pin map of
the Rovuma-BSE specification (sections 15.3 and 16). scripts/check_liberty.tcl
times the routed block in the layout tool at one corner and compares every
setup, hold, clock-to-output and clock tree arc of that corner's Liberty
model with the block's own figure for the same arc, at two points of the
tables: ideal edges with no load (origin), and 0.3294 ns slews with a total
output load of 0.18 pF (loaded).

Both first ran on the views of run S3's layout. That view set had
one SPEF (nominal RC, the flow's own extraction) for both corners and the
GDS in final/, so the Liberty check read that SPEF at both corners. The
Liberty check took 6 s a corner on four threads, the pin check 4 s.

2 Results
=========

Both scripts passed: the pin check with 6 of 6 items, the Liberty check with
21 of 21 at each corner. The pin check found the 160 signal pins alike in
LEF, netlist and GDS, 73 west and 67 east on Metal3, 20 south on Metal2, and
VDD and VSS on 35 TopMetal1 straps each, with all 230 LEF pin shapes drawn
as GDS pin shapes. The Liberty check's worst differences (model less block)
are given below, in ns, with a tolerance of 0.010 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 12 30

   * - Group
     - Figure
     - Slow
     - Fast
     - Figures a corner
   * - Clocks
     - Clock tree, min and max
     - +0.0000
     - +0.0000
     - 8
   * - Host inputs
     - Setup, hold
     - -0.0000
     - -0.0000
     - 280
   * - Host outputs
     - Clock-to-output, late
     - +0.0023
     - +0.0009
     - 140
   * - Host outputs
     - Clock-to-output, early
     - +0.0002
     - +0.0001
     - 140
   * - step_strobe
     - Setup, hold
     - -0.0000
     - +0.0000
     - 8
   * - dac_tready
     - Setup, hold
     - -0.0001
     - -0.0001
     - 8
   * - DAC outputs
     - Clock-to-output, late
     - +0.0026
     - +0.0012
     - 264
   * - DAC outputs
     - Clock-to-output, early
     - +0.0002
     - -0.0001
     - 264
   * - Resets
     - Setup and recovery
     - -0.0004
     - -0.0004
     - 12
   * - scan_in
     - Setup
     - -0.0001
     - -0.0001
     - 32
   * - scan_out
     - Clock-to-output, late and early
     - +0.0033
     - +0.0017
     - 64

The model's setup and hold tables equal the block's figures under the SDC's
5% derates, while its clock-to-output and clock tree tables equal the
block's nominal figures. Its late clock-to-output tables stand 1 to 3 ps
above the nominal figures, the largest difference found. The model has no
hold arcs on the resets and scan_in, where the SDC makes hold false, and no
arcs on scan_en and scan_mode, which func holds at 0. The check writes every
compared figure of a corner to its report liberty_CORNER.rpt.

3 Seen to fail
==============

Each script was run on damaged copies of its inputs. A LEF with host_in_tvalid
moved to Metal4 gave::

    FAIL  lef_places  1 fault, such as host_in_tvalid on Metal4, not Metal3
    FAIL  shapes      1 LEF pin shape without a GDS pin shape, such as host_in_tvalid Metal4 (0 843260 720 843460) nm
    4 passed, 2 failed

A GDS whose dac_tlast label read dac_tlost, and a netlist with dac_tdata cut
to [62:0], gave::

    FAIL  names       2 differences, such as dac_tlast in the LEF, not in the GDS; dac_tlost in the GDS, not in the LEF
    FAIL  names       1 difference, such as dac_tdata[63] in the LEF, not in the netlist

A slow model whose first setup entry of host_in_tlast was raised by 0.1 ns,
a model with a line that is no Liberty statement, and a missing SPEF gave::

    FAIL  host_inputs   slow  setup: 140 figures, worst +0.1000 ns at host_in_tlast clk_fab rise origin (model -0.1227, block -0.2227), tolerance 0.010 ns
    FAIL  inputs        slow  .../rovuma_bse_slow_unparsed.lib:2276: unparsed statement stray words here
    FAIL  inputs        slow  SPEF: cannot read .../nothing.spef

Every one of these runs ended with exit status 1.

4 Run on R2's views
===================

``make view-checks`` ran the same scripts on run R2's views, whose Liberty
models now come from the SPEF at maximum RC (slow) and minimum RC (fast),
the same files that the check reads.

.. code-block:: text

   PASS  lef_places  every pin where the specification puts it: 67 east on Metal3, 2 inside on TopMetal1, 20 south on Metal2, 73 west on Metal3
   PASS  shapes      all 230 LEF pin shapes stand as pin shapes in the GDS
   6 passed, 0 failed
   PASS  dac_outputs   fast  clock_to_out_late: 264 figures, worst +0.0014 ns at dac_tdata[59] clk_core rise loaded (model 1.4211, block 1.4197), tolerance 0.010 ns
   PASS  scan_out      slow  clock_to_out_late: 32 figures, worst +0.0048 ns at scan_out[4] clk_core fall origin (model 4.5199, block 4.5151), tolerance 0.010 ns
   view-checks: passed

Both Liberty checks passed 21 of 21 items. The worst difference was 4.8 ps
at the slow corner and 1.7 ps at the fast one, both on late clock-to-output
arcs, within the 10 ps tolerance. The sign-off configuration plants two of
the faults of section 3 in copies of these views (lef_pin_layer and
liberty_setup_raised), for its faults check.

5 Not checked
=============

The output slew tables, the clock pins' pulse width and period limits and
the falling edge's clock tree tables are read but not compared. The model
holds no power data. Both sides are timed by the layout tool, so an error
that the model writer and the check share would not show.

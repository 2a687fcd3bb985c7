==================================
Run S1: first whole sign-off run
==================================

1 Run
=====

S1 is the sign-off command's whole run on the layout of run P2 (a copy of
its DEF, GDS and synthesized netlist), with the configuration of that time.
It took 52 minutes on six cores. The kit's extra DRC rules were left out, as a
release does above 10,000 cells.

2 Results
=========

Of 30 checks, 26 passed and 4 failed (structure, crossings, electrical,
record). The main figures are below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - S1
   * - Setup slack, func, slow / typical / fast
     - +0.331 / +2.376 / +2.768 ns
   * - Hold slack, func, slow / typical / fast
     - +0.320 / +0.193 / +0.109 ns
   * - Setup slack, shift, slow / fast
     - +2.930 / +4.859 ns
   * - Hold slack, shift, slow / typical / fast
     - +0.170 / +0.083 / +0.034 ns
   * - Mean clock arrival, clk_core / clk_fab, slow
     - 1.801 / 1.275 ns
   * - DRC markers, router violations, LVS
     - 0, 0, clean
   * - Static IR drop
     - 0.67 mV (0.056%)
   * - Power on the workload
     - 72.96 mW
   * - Line and branch coverage
     - 99.9% and 98.9%
   * - Mutants caught, all / control
     - 90% / 100%
   * - Placed cells, utilization
     - 101,892, 51.7%

3 Failures, causes and fixes
============================

The failing lines of the report are quoted below, each with its cause and the
fix that followed.

::

    FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0

The lockup latch where a chain passes from clk_fab to clk_core is placed by
the scan stitch on purpose. It is now listed under [[allow]] with its reason.

::

    FAIL  crossings    fail unlisted/func: 1626 crossings with no [[crossing]] entry

The crossings are the four Gray pointers, the words of both FIFOs and the two
resets. Each is now listed under [[crossing]] with its scheme and reason: the
pointers as synchronizers, the FIFO words as qualified by the synchronized
pointers, and the resets in func.

::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_lane[0].lane._07500_/B2 1.04 ns (at most 1)
                       fail port_buffers: 5 ports meet logic with no buffer or pad between:
                       dac_tready, host_out_tready, scan_in[0], scan_in[2], scan_in[3]

The slew misses share one net, a rebuffer that timing repair left on a long
net into all six lanes after the last slew repair. The ECO stage now repairs
slew and capacitance once more after timing repair. The flow put no buffer on
its ports, and five of them fed logic directly (the two tready skid buffers and
three scan multiplexers). Placement now buffers every port.

::

    ERROR record       error run: runs/signoff.csv has no row for rovuma_bse

The figures are recorded by the next whole run (S2).

4 Not run
=========

The kit's extra DRC rules and its density rules were not run. IR drop was
computed with the supply fed over every TopMetal1 pin shape, so the chip
grid's drop down to those pins is not included.

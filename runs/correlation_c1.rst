====================================================
Run C1: flow timing against sign-off, parasitics
====================================================

1 Cause
=======

Until run S3 the flow timed and repaired the routed design on one nominal
extraction of the layout tool, at both corners. The sign-off command
extracts once with the kit's rules (IHP_rcx_patterns) and the technology
LEF's via resistance, and scales the capacitance by 1.12 at the slow corner
(maximum RC) and by 0.88 at the fast one (minimum RC). Three differences
stood between the two, each measured on run S3's layout:

- The platform's RC script gives every via 2 ohm, where the LEF and the
  sign-off extraction give 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and
  2.2 ohm (TopVia2).
- The flow applied no corner spread to the capacitance.
- The layout tool's own extraction, run with the kit's rules, the LEF's
  vias and the spread, read 5% more capacitance than OpenROAD's over all
  nets (median), 8% more on clock nets and 9% more on nets under 5 fF, with
  equal resistance. Its slow-corner setup slack came out at -0.020 ns
  where the sign-off command read +0.126 ns.

2 Fix
=====

- The routed database is extracted by ``flow/extract.tcl`` in OpenROAD,
  as the sign-off command does, and written at maximum and minimum RC
  (``build/flow/parasitics/STAGE_rcmax.spef`` and ``_rcmin.spef``). On run
  S3's layout its SPEF equals the sign-off command's apart from the
  header lines.
- The ECO stage reads each corner's file and repairs on it, in two
  rounds, each on a fresh extraction (``5_3_eco``, ``5_4_eco``). The stage
  report, the Liberty models, the per-pin insertion report, the SRAM pin
  slack and the worst-path report read the same files.
- Estimates on global routes take the LEF's via resistance.
- The kit's own SRAM Liberty replaces the platform's copy, whose read data
  capacitance limit is given in farads (6.4e-14 read as pF, so every
  A_DOUT pin showed as over its limit in the flow).

3 Same layout, before and after
===============================

The table below times run S3's layout (commit 7f1e0e4's flow) in four ways.
All are in func mode with func.sdc; the flow's insertion delay is the mean
arrival over the 15,123 flop and SRAM clock pins without the 5% derate,
which is the sign-off command's clock arrival figure.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Figure
     - Flow, nominal (before)
     - Layout tool, corner RC
     - Flow, OpenROAD corner RC (after)
     - Sign-off (run C0)
   * - Setup WNS slow / fast (ns)
     - +0.182 / +2.760
     - -0.020 / +2.768
     - +0.125 / +2.773
     - +0.126 / +2.765
   * - Setup TNS slow / fast (ns)
     - 0 / 0
     - -0.020 / 0
     - 0 / 0
     - 0 / 0
   * - Hold WNS slow / fast (ns)
     - +0.248 / +0.113
     - +0.235 / +0.090
     - +0.228 / +0.087
     - +0.227 / +0.087
   * - Worst slew, slow (ns, limit 1.0)
     - 0.610
     - 0.878
     - 0.907
     - 0.907
   * - Worst capacitance, slow (fF, limit 64)
     - 22.4
     - 24.9
     - 24.3
     - 24.3
   * - Insertion clk_core slow / fast (ns)
     - 1.975 / 0.846
     - 2.134 / 0.897
     - 2.059 / 0.870
     - 2.059 / 0.870
   * - Insertion clk_fab slow / fast (ns)
     - 1.357 / 0.588
     - 1.445 / 0.615
     - 1.416 / 0.603
     - 1.416 / 0.603

The nominal extraction read 33% less slew than sign-off on the worst pin,
which the 40% repair margin of run S3 had covered as a blanket figure. With
OpenROAD's extraction at each corner's RC, the flow and sign-off agree to
1 ps of setup slack at the slow corner and 8 ps at the fast one. The first
two columns' insertion figures are the derated means divided by 1.05.

4 New layout (run R2), before and after
=======================================

Run R2 is the first layout built with the fix (flow as committed with this
record). Its final database was timed by the flow both ways and signed by
``signoff run --only slack,electrical,clocks`` (run C1 proper).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Flow, nominal
     - Flow, corner RC
     - Sign-off (run C1)
   * - Setup WNS slow / fast (ns)
     - +0.364 / +2.692
     - +0.291 / +2.718
     - +0.305 / +2.704
   * - Setup TNS slow / fast (ns)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Hold WNS slow / fast (ns)
     - +0.263 / +0.100
     - +0.264 / +0.096
     - +0.263 / +0.096
   * - Worst slew, slow (ns, limit 1.0)
     - 0.788
     - 0.894
     - 0.894
   * - Worst capacitance, slow (fF, limit 64)
     - 53.3
     - 57.5
     - 57.5
   * - Insertion clk_core slow / fast (ns)
     - 1.845 / 0.790
     - 1.934 / 0.818
     - 1.934 / 0.818
   * - Insertion clk_fab slow / fast (ns)
     - 1.276 / 0.555
     - 1.333 / 0.567
     - 1.333 / 0.567

Slew, capacitance, hold and insertion delay agree exactly. Setup differs by
13 ps at each corner, below the 30 ps that this record explains. The
worst slow path (lane 5's SRAM read data into ``curve_low[4]``) shows where:
the two repair buffers on the read data net (``max_cap149336``,
``max_cap129645``, both sg13g2_buf_1) take 0.341 and 0.228 ns in the flow's
timer and 0.330 and 0.236 ns in the sign-off command's. The parasitics and
the SRAM's own delay (5.542 ns) are equal, so the gap is the two timers'
delay calculation on these resistive nets.

5 Margins
=========

The repair margins now rest on these figures (``flow/settings/place.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Setting
     - Value
     - Measured cause
   * - Slew, global route
     - 40%
     - On run R2 the worst slew read 0.756 ns on the global routes and
       1.116 ns once routed and extracted, 1.48 times as much
   * - Capacitance, global route
     - 20%
     - 49 fF on the global routes against 68 fF extracted at the worst
       SRAM read data pin, 1.39 times
   * - Slew and capacitance, ECO
     - 10%
     - Extracted as sign-off extracts; only the wires that a round adds are
       timed on global routes, and the second round extracts them again
       (worst slew 0.977 ns after the first round, 0.894 ns after the
       second)
   * - Setup and hold, ECO
     - 0.05 ns
     - Covers the 13 ps timer difference and the wires of the last round

The global-route margins do not close the gap on every pin, and the two ECO
rounds repair what is left on sign-off's parasitics. Run R1 (one ECO round,
before the via fix) ended with one pin at 1.002 ns, over the limit, which
is why the second round was added.

============================================
Release 2.0: the 160 MHz part on layout M4
============================================

1 Summary
=========

Release 2.0 is layout M4 of the revision 2 RTL with the changes of the
specification, section 20, built and repaired at 6.25 ns and signed off as
the 160 MHz part (configuration rovuma_bse_160) and the 144 MHz part
(rovuma_bse). The recorded runs C10 and C11 ran every check of the two
configurations on M4 at commit aef17eb; each failed only its faults check,
on one fault whose clean copy did not run (section 4), and runs C10f and
C11f repeated the faults check after the fix. Run E9 is the kit's extra DRC
rules on M4. The release run S12 (section 5) signed off commit 593f1b5 on
both configurations with SIGNOFF PASS.

2 RTL changes
=============

Each change answers a path of layout M1 (runs/trial_160.rst) or pays for
the power of one. The slack is the flow's at the slow corner after the
routed repair, the power the sign-off command's instance tables.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - Change
     - Path in M1 (report line)
     - M1 (ns)
     - M4 (ns)
     - Area, power
   * - AMBIENT copied into each lane, loaded in the cycle after a write
     - u_decoder.ambient_reg[1] to u_lane[2].lane.interpolation_a[15]
     - +0.054
     - group +0.158, no ambient path among the worst 100
     - 72 flops, 6 gates, 1 enable flop; 0.061 mW at 6.25 ns with the two
       copies below
   * - Second register of the solver accumulator's sign
     - u_solver.accumulator[63] to u_solver.remainder[20]
     - +0.066
     - solver group +0.233
     - 1 flop on the accumulator's gate
   * - resistance_phase copied for each string's tree
     - u_exchange.resistance_phase to u_exchange.tree_sum[0][17]
     - +0.080
     - exchange group +0.225
     - 4 free flops
   * - ADJ_l, STRINGS and CHARGE behind clock gates
     - None; power
     - not timed
     - not timed
     - 8 gates; the registers took 0.273 mW free at 6.944 ns (V2) and take
       0.020 mW gated (C11)

No change moves a result at the ports by a cycle: AMBIENT reaches the lanes
one cycle later inside a step, where the interface leaves the order free
(section 8.4), and the gated registers load in the same cycles as before.
The reference model is therefore unchanged, and the bench, which compares
with it, passes 16 of 16 at both periods.

The lane arithmetic (+0.075 ns in M1) and the solver multiply (+0.068 ns)
were left to sizing, with the routed repair's setup margin raised from 0.05
to 0.15 ns (layout M3). Synthesis keeps the copies: the synthesized netlist
holds 12 ambient_copy registers a lane, accumulator_sign, four string_phase
registers and ambient_load, 78 registers more than M1's 15,118.

3 Layout M4
===========

M4 is the flow of commit aef17eb: the pins of release 1.4.1, the SRAM clock
taken from the nearest free registers where none lies within 150 um of the
SRAM's clock pin, and the larger routed repair margin. The first two builds
of the changed RTL stopped at the clock tree: lane 0's SRAM had no free
register within 300 um of its clock pin, and then no free branch within
300 um; the flow now falls back to the eight nearest free registers and
takes a branch within 450 um (commit 5e00f4d). The flow's figures after the
routed repair are below, with M1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow, 5_4_eco)
     - M1
     - M4
   * - Setup at slow / fast (ns)
     - +0.054 / +2.050
     - +0.152 / +2.035
   * - Hold at slow / fast (ns)
     - +0.250 / +0.093
     - +0.244 / +0.093
   * - Design area (um2)
     - 2,374,844
     - 2,379,168
   * - Starting utilization (floorplan check)
     - 46.1%
     - 46.2%

Every group of units has at least +0.15 ns at slow over its worst 5,000
endpoints: the lane's multiplier into the memory data registers +0.152 ns,
the decoder's packet error gate +0.156 ns, the decoder's access address
into a lane's address gate +0.158 ns, the exchange +0.225 ns, the solver
+0.233 ns and the SRAM reads +0.277 ns.

4 Sign-off
==========

Runs C10 and C11 gave the figures below. Both configurations passed every
check but faults (29 passed, frozen, rebuilt, levels and record not
applicable to a first record).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rovuma_bse_160 (C10)
     - rovuma_bse (C11)
   * - Setup at slow / fast, func (ns)
     - +0.153 / +2.014
     - +0.826 / +2.687
   * - Hold at slow / fast, func and shift (ns)
     - +0.244 / +0.092
     - +0.244 / +0.092
   * - Power in the window, goal
     - 85.58 mW, 86.2 mW
     - 77.10 mW, 77.6 mW
   * - Energy of the ten steps
     - 3,851 nJ in 45,000 ns
     - 3,855 nJ in 49,997 ns
   * - IR drop, VDD / VSS
     - 0.739 / 0.707 mV
     - 0.665 / 0.636 mV
   * - step_cycles, slots
     - 656, 384
     - 653, 384
   * - Lines, branches, mutants
     - 99.9%, 98.9%, 93.3%
     - the same

The faults check failed on liberty_setup_raised, whose clean copy must pass
before the fault is planted::

    error liberty_setup_raised: the command fails without the fault: FAIL  constraints   slow
    not measured: Error: slow_boundary.sdc, 7 couldn't read file
    "build/flow/checks/liberty/func.sdc": no such file or directory

The Liberty view check copies the functional SDC without its driving cells
into its own folder, and the part's SDC sources the shared constraints from
its folder, which the copy lacks. ``make view-checks`` failed on M4 the same
way. The check now reads the sourced file in (commit 3380188), as the
views' step already did, and the view checks pass on M4. Runs C10f and C11f repeated the faults
check alone on M4 with the fix: 13 of 13 faults caught on each part,
overrun_flag_saturated (the sequencer's unit test) and scan_listing_gap
(the scan DEF writer) among them.

The view comparison with release 1.4.1's views (``make compare-views``)
found 162 pins and 230 pin shapes alike and the 6 obstruction shapes alike;
antenna figures differ on 128 pins. Every one of the 312 Liberty arcs of
each corner is kept and changes with the new layout, most at the slow corner
by +1.447 ns (scan_in[6] setup) and at the fast corner by +0.467 ns. The
comparison was seen to fail on layout M1, whose pins had moved
(300 differences). The own checks passed: scan shift through all eight
chains, reset X check, insertion delay (clk_core 2.448 / 1.013 ns, clk_fab
1.550 / 0.737 ns at slow / fast) and the floorplan check.

CI, ``.ci/run`` on a clean clone of commit 593f1b5 with an empty HOME,
passed in 1,348 s (22.5 minutes) beside the release run and run E9: the
sequencer's unit test, the flow to global placement (60 s), the
equivalence proof of the placed netlist (6 s), the early sign-off run of
the 160 MHz part on the placed database (73 s), the floorplan check, and
the sign-off command's lock, design, bench, coverage and mutant checks of
the 160 MHz part (1,348 s, the longest step).

5 Release run S12
=================

Release 2.0 is commit 593f1b5. Run S12 cloned it into a new folder with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6 RUN=S12`` beside CI and run E9, in 118 minutes. It rebuilt
every stage to GDS, and the final DEF equals M4's byte for byte (the GDS
differs in its date records only, as at earlier releases). Both
configurations gave SIGNOFF PASS with the lock compared and the release
bars applied:

.. code-block:: text

   SIGNOFF PASS rovuma_bse_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rovuma_bse: 31 passed; not applicable: frozen, rebuilt, levels
   checks: passed
   view-checks: passed
   signoff: passed

The record check passed on both parts against the figures of runs C10 and
C11, so those figures hold for the release. The own checks (scan shift
through all eight chains, reset X check, insertion delay at both corners,
floorplan and scan targets) and the view checks passed on the rebuilt
layout, and the views' manifest names commit 593f1b5 and run S12. The scan
DEF lists 15,196 flops and the lockup latch in eight chains. Later commits
change documents and records only.

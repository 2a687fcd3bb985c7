==========================================================
Release 3.0: Rovuma-BSE 448 beside the six-lane parts
==========================================================

1 Release
=========

Release 3.0 is commit 14aaa7a. It keeps release 2.0's two six-lane parts,
rovuma_bse_160 and rovuma_bse on layout M4, and adds the derivative of
seven lanes, rovuma_bse_448, on layout N1 (specification, section 21).
Release run S13 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6
RUN=S13`` on a clean clone of 14aaa7a with an empty build folder and an
empty HOME. It builds both layouts side by side from the RTL, then signs
off the three levels one after another, each followed by its own checks and
view checks.

S13 rebuilt both layouts byte for byte (M4's final DEF md5 6a810500, N1's
2c97775f) and gave SIGNOFF PASS on rovuma_bse_160, rovuma_bse and
rovuma_bse_448, 31 checks each with the lock (3 of 3), the faults (14 of 14
each, the AMBIENT reset fault included) and the record (19 of 19 each). The
own checks and view checks of both levels passed. The run took 197 minutes.

.. code-block:: text

   SIGNOFF PASS rovuma_bse_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rovuma_bse: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rovuma_bse_448: 31 passed; not applicable: frozen, rebuilt, levels
   signoff, both layouts: passed

2 Changes from release 2.0
==========================

The RTL changes in one place: rtl/rovuma_bse.v names its module
rovuma_bse_448 and sets LANES to 7 when ROVUMA_BSE_448 is defined (commit
f5f227e). Synthesis of the six-lane engine gives the same netlist as
before, byte for byte (md5 e1761497), and M4 rebuilt with the release 3.0
flow gave the same final DEF (md5 6a810500).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - f37182e, f5f227e
     - Synthesis passes the build's defines; the define names the top and
       sets seven lanes; ``make LANES=7`` builds the derivative in its own
       folder
   * - 2f3d073, e7dd541
     - Equivalence reference with the defines; the derivative's floorplan
       (tile heights per column, lane regions for a fill of 0.54, the
       spine's boxes, sliced port regions), its pin list from its tiles,
       one clock tap per tile, its configuration and design description,
       CI and ``make signoff`` on both levels
   * - aeead86, f7b82f6, 4e8c431
     - The plan (specification 21), interface and integration figures,
       the design review rows RV3-1 to RV3-16, the outline frozen at the
       trial's area, the die area goal, the faults of the derivative
   * - 188aa20
     - Bench, case generator and seven-lane cases (section 3)
   * - 3ece3ec
     - ``make check-ambient-reset`` (design review RV2-1), its fault in
       every part, interface 9.2 on torn slots, both layouts built side by
       side in ``make signoff``
   * - 14aaa7a
     - The derivative's recorded figures from run C12

3 Changes to the testbench
==========================

The bench files left the lock for this release, since the bench must build
the seven-lane design. Each change and its reason:

1. Under ROVUMA_BSE_448 the bench instantiates rovuma_bse_448 as dut,
   because the derivative's top has its own name.
2. A lane count of the build (7 with the define, 6 without); power-up fails
   unless INFO's lane count equals it, where any count from 4 to 7 passed
   before, so that a six-lane design can never pass as the derivative.
3. The replay task reads tests/cases/NAME_lanesN_host.mem and
   NAME_lanesN_expect.mem for lane counts other than six, so that the
   seven-lane cases have files of their own and the six-lane names and
   files stay as locked.
4. The check of a sweep cut by a core reset accepts a second slot with a
   new state word and the old second word directly after the first: a
   window writes the state word of one slot and then the second word of
   the slot before it, so a reset between the two writes leaves two such
   slots. The seven-lane run test=reset_core showed it; interface 9.2 now
   states it.

The case generator model/make_cases.py takes the lane count (--lanes),
marks the last lane's right neighbour with the lane count itself, gives
each string half the cells, and writes the seven-lane cases workload,
fullscale and slowrates. Each writes 0x75 into ADJ_6, so lane 6's right
neighbour is 7, out of range. Regenerating the six-lane cases gave the
locked files byte for byte.

The six-lane bench runs after these changes gave logs equal to those of
the release 2.0 bench, apart from the line number of $finish and the wall
time (12 of 12 at 6.25 and 6.944 ns, step_cycles 656 and 653).

4 Runs
======

The runs of the release are listed below; runs/trial_448.rst records T7, N1
and V4.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Result
   * - T7
     - Trial synthesis (93,083 cells, 17,004 registers) and placement of
       the derivative, +0.232 ns with ideal clocks, every group above
       +0.10 ns
   * - N1
     - The derivative's layout: routed +0.271 ns, hold +0.249 / +0.090 ns,
       insertion clk_core 2.528 ns; the release layout
   * - V4
     - 20 layout and timing checks of rovuma_bse_448 on N1, all passed
   * - C12
     - rovuma_bse_448 recorded on N1 at commit 4e8c431: SIGNOFF PASS, 30
       checks passed (lock, bench 16 of 16, gatesim 24 of 24, coverage,
       mutants, power 98.36 mW, IR 0.624 mV, goals 5 of 5, faults 13 of
       13), the record written
   * - E10
     - The kit's extra DRC rules on N1: 862 rules, no marker, 170 minutes
       (runs/extra_rules.rst)
   * - CI
     - ``make ci`` on a clean clone of 3ece3ec with an empty HOME: passed
       in 1,716 s, beside C12 and E10; both levels' flows to placement,
       equivalence proofs, early sign-off runs and floorplan checks, and
       both levels' bench, coverage and mutant checks
   * - CI
     - ``make ci`` on a clean clone of f810138 (the bench check of section
       5 included) with an empty HOME: passed in 1,562 s, beside S13 and
       E10
   * - S13
     - The release run (section 1)

5 After the release commit
==========================

C12 and S13 left three mutants of the derivative's draw alive, all in the
host hazard of lane 6 (rtl/bse_lane.v): 92 ('cell_slot1 == host_slot'
inverted), 100 (host_state_space stuck at 1) and 102 ('cell_slot0 ==
host_slot' stuck at 0). They change only a host access that meets a slot
in flight. Commit a15bef6 adds a check to test=strings4: each step sends
one MEM_READ to every lane at the same offset from its slot's window, the
offset swept over the slot's windows from step to step, and since the lanes
run in lockstep they must all turn from the state before write-back to the
written-back state at one offset (within three cycles for the clock
crossing), while curve reads, which never wait, must keep one latency
within 16 cycles. A first form of the check, a chain of queued reads, did
not catch them, because a queued read is performed two or more windows
after the one before it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Mutant 92, 100, 102 with the new bench (strings4, 6.25 ns)
     - each fails: lane 6 turns 16 or 8 cycles late (92, 102), or curve
       reads wait 28 to 60 cycles (100); without a mutant the run passes
   * - Bench of rovuma_bse_448, rovuma_bse_160, rovuma_bse
     - 16 of 16 each; step_cycles 654, 656, 653; slots 448, 384, 384;
       power windows unchanged
   * - Coverage and mutants of rovuma_bse_448
     - 99.9% of lines, 98.9% of branches; 29 of 30 mutants and 20 of 20
       control mutants caught; the one survivor, 16, is the saturating arm
       that the specification, section 19.2, shows unreachable

The release run does not include this check.

6 Open
======

The kit's extra DRC rules ran once on the derivative, on N1 (run E10),
with no marker. These stay open:

- The cell counts stay above the estimates (signoff/pending rows
  cell_count and cell_count_448).
- The core reset test lands in window cycles 1, 2, 3, 4, 6 and 7 at six
  lanes (specification, section 19.1), not in cycles 0 and 5.
- The power goal of the derivative is met by 2.24 mW.

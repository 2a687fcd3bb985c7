=========================================
Reset crossings of the host link, run S14
=========================================

1 Change and run
================

After release 3.0 the host link was changed so that both resets reach its
clk_fab registers at clock edges, and both layouts were rebuilt from the
changed RTL: M5 for the six-lane engine (rovuma_bse_160 and rovuma_bse) and N2
for the seven-lane derivative (rovuma_bse_448). Nothing else in the design,
the constraints or the flow changes.

The recorded run S14 is ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6 RUN=S14`` on a clean clone of commit 858a9ad with an empty
build folder and an empty HOME. It rebuilt both layouts side by side, M5 and
N2 byte for byte against the layouts first built in the working tree (final
DEF md5 a88ef192 and 801bf9d0), gave SIGNOFF PASS on rovuma_bse_160,
rovuma_bse and rovuma_bse_448, 30 checks each, and renewed runs/signoff.csv,
whose figures the next run is held to. The own checks and view checks of
both levels passed. The run took 191 minutes.

.. code-block:: text

   SIGNOFF PASS rovuma_bse_160: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rovuma_bse: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rovuma_bse_448: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff, both layouts: passed

2 Faults and cause
==================

The core reset reached clk_fab through a reset synchronizer with
asynchronous assertion. Its output cleared the receive skid count, the
receive FIFO's write pointer and the transmit FIFO's read pointer at once,
and at the same time fed seven clk_fab registers as data (abort_pending,
response_open, out_valid_pin, out_skid_valid, out_word_pin's gate enable,
in_ready_pin and discard), each of which took the fall at its own next edge
through paths of different depth. No timing check covers those paths,
since the assertion comes from an asynchronous port. Two faults followed:

- host_in_tready was still 1 at the first clk_fab edge after the fall, and
  the beat taken there reached a skid buffer and FIFO already held in
  reset and was lost.
- With one branch of the reset 0.3 ns behind the others, a fall shortly
  before the edge that loads a response beat left a cut response without
  ABORT, or an ABORT after a whole response.

The fab reset had the same structure: its asynchronous clear of the
receive FIFO's write pointer could pulse the gate enable of an unread entry
inside the latch window while the core still read that entry (design
review, row RV4-4).

3 Changes
=========

The commits of the change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - a1f7b40
     - The core reset passes a two-flop synchronizer in clk_fab
       (core_sync_fab_n), which drives host_in_tready's pin register, and
       one more flop (core_seen_fab_n), which clears the receive side and
       the transmit FIFO's read side after the third clk_fab edge and is
       the data of every other clk_fab register that acts on it. The
       FIFOs' handshakes take their own open inputs, so no clear reaches
       write_ready or read_valid, and scan_mode reaches only the clears.
       Interface 9.1 and 9.2, specification 13, integration notes 7.
   * - 67709e4
     - bse_reset_sync passes both edges of a reset through its two flops,
       so the fab reset clears the host link's registers just after clk_fab
       edge 2; the read side's reset clears the receive write pointer's
       extra clk_core stage, so the longest reset chain falls to 28.6 ns
       and 29.3 ns (interface 9.1). Interface 2, 9.2 and 9.3.
   * - 699abfb, 858a9ad
     - Tests check-host-reset and check-abort-spread, and the testbench's
       reset checks from the named edges (section 4)
   * - 90c1a17
     - Design review, section 8 (section 5)
   * - 4a4d45f
     - Reset constraints' comment and the sign-off crossing list name the
       synchronizers' first stages alone
   * - dc0776b, 26e846e
     - Interface 4, 7, 8.4, 8.8, 8.9, 9.2 and 9.4: the end of busy at total
       beat A, the read latency figures and six rules stated; a fall within
       a setup and hold window seen one edge earlier or later (documents
       only)

4 Tests
=======

Two tests were added to the project's own tests, each run in the four-state
simulator and in CI, and each seen to fail on commit 6d8b54b's host link and
FIFO (the two files swapped into a copy of the RTL).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - Current RTL
     - Commit 6d8b54b's host link
   * - ``make check-host-reset``, both levels
     - 208 trials, 1,459 checks; 187 reads taken between the fall and the
       edge at which the host link sees the reset, none answered; 80
       responses cut with an ABORT (16 with host_out_tready 0), 128 whole
     - 64 of 208 trials fail: an ABORT accepted at edge 3 after a tlast-0
       beat taken at edge 1, not after the beat presented at edge 4
   * - ``make check-abort-spread``
     - 12,163 checks; 2,082 responses cut with an ABORT, 1,950 whole
     - 180 trials fail: with the transmit FIFO's read side 0.3 ns late, an
       ABORT after a whole response (``aaaa0003/last f2000000``); with the
       flags and the pin register's gate enable 0.3 ns late, a cut response
       and no ABORT (``aaaa0001 aaaa0002 cccc0001``)

The top-level test sweeps the fall of a 40 ns and a 137.5 ns core reset from
0.2 to 9.8 ns before a clk_fab edge in 0.4 ns steps and at the edge, at five
clk_core phases, with one-beat REG_READ packets offered at every edge and
host_out_tready held 1, toggling or held 0. The unit test forces one branch of
the reset 0.3 ns behind the others on the link's own nets and sweeps the fall
in 0.05 ns steps across the edge that loads a response beat. The first fault
of section 2, the beat lost at edge 1, is no failure under the new text of
interface 9.2, which loses every beat taken after the fall before the named
edge; the old RTL fails the top-level test through the timing of its ABORT
instead. A copy of the new RTL without core_sync_fab_n in tready's pin
register fails 59 trials with host_in_tready 1 at edge 4, so that check can
fail too.

The testbench (tb/) counts clk_fab edges from each reset's fall: host_in_tready
must be 0 from edge 4 of a core reset, host_in_tready and host_out_tvalid from
edge 3 of a fab reset, a presented beat must stay unchanged at edges 1 and 2 of
a fab reset, and requests are settled at those edges (commit 858a9ad). It
passes 16 of 16 on rovuma_bse_160 and rovuma_bse_448 and 12 of 12 in the
four-state simulator. On 6d8b54b's host link, FIFO and reset synchronizer it
fails reset_fab (a presented beat dropped before edge 3) on both parts and
reset_both (an ABORT read as data) on the 160 MHz part.

The read latency of interface 8.8 was counted through the RTL stage by stage
and then checked by a simulation of its own, which is not kept in the tree:
30,000 reads at 6.944 ns and 3,000 at 6.25 ns on six and seven lanes, with
steps running and reads held by a slot in flight, reached 90 ns and 390 ns
against bounds of 98.6 ns and 390.3 ns and never passed them. The rule of
interface 8.9 for dac_tready high in one cycle of three was not simulated.

The planted fault ambient_load_parser_reset is still caught by
``make check-ambient-reset`` on the new RTL (trial 6, lane copies differ from
the readback).

5 Design review
===============

The changed plan (specification 13, interface 2 and 9) was worked through
against the requirements and the documents alone, without the RTL, at both
parts' periods and in shift. It showed one high, three medium and six low
faults, rows RV4-1 to RV4-10 of the design review, section 8. The high
fault, RV4-1, stays open: the core domain's parser and the core side of
the receive FIFO go into reset a few clk_core edges after the fall, before
the host link sees the reset at clk_fab edge 4, so beats taken at edges 2
and 3 are taken while that core logic is in reset. They enter a receive
side that is not in reset and are lost with the packets not yet parsed,
which interface 2 and 9.2 now state. Holding the core reset until clk_fab
has seen it would make the core reset wait for clk_fab and lengthen its
minimum. RV4-3 and RV4-4 changed the RTL (commit 67709e4); the other rows
changed the documents.

6 Layouts
=========

The flow, its settings and the constraints are those of release 3.0, which
still rebuilds M4 and N1 byte for byte on this machine (final DEF md5
6a810500 and 2c97775f, built beside S14 for the view comparison). Each new
layout took about six minutes on eight threads.

The first build of the engine, M5a, came from an RTL that muxed rst_core_n
in for shift mode at the synchronizer's outputs, where the FIFO handshakes
and tready's pin register read them. The flow times scan_mode with the
test controls free, bounded at 6.0 ns like a crossing, and the new data
paths from it missed that bound after the clock tree, whose mean arrival
of 2.1 ns is the port's input delay:

.. code-block:: text

   max_delay/setup group path delay
   u_host_link.in_ready_pin$_DFF_PP0_/D (sg13g2_sdfrbpq_2)      5.68    6.74   -1.06 (VIOLATED)
   max_delay/setup group asynchronous
   u_host_link.rx_fifo.write_binary[3]$_DFFE_PN0P_/RESET_B     5.79    6.19   -0.40 (VIOLATED)

Release 3.0's RTL through the same flow gave +0.33 ns and +1.00 ns on
these groups. The fix kept scan_mode on the clears alone and gave each FIFO
side an open input for its handshake (commit a1f7b40): M5b met timing with
+0.242 ns in the flow. M5 and N2 add commit 67709e4's fab reset and pointer
stage.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow figure after the routed repair
     - M5b
     - M5
     - N2
   * - Setup at slow / fast
     - +0.242 / +2.068 ns
     - +0.266 / +2.101 ns
     - +0.177 / +2.067 ns
   * - Hold at slow / fast
     - +0.258 / +0.093 ns
     - +0.254 / +0.095 ns
     - +0.273 / +0.085 ns
   * - Cells without SRAMs and fill, synthesized
     - not counted
     - 99,516, 81,352
     - 114,460, 93,186
   * - Insertion clk_core, clk_fab at slow (own check)
     - not run
     - 2.468, 1.498 ns
     - 2.514, 1.578 ns
   * - Scan chains
     - not counted
     - 8 of 1,899 and 1,900 flops
     - 8 of 2,125 and 2,126 flops

The host link grew from 2,515 to 2,544 synthesized cells on the engine,
with one flop more (1,324); the engine as a whole went from 81,454 to
81,352. ``make compare-views``
against release 3.0's views, built from commit 6d8b54b beside S14:

.. code-block:: text

   engine:     PASS  lef  162 pins alike in name, direction, use, layers and 230 shapes, 6 obstruction shapes alike, antenna figures differ on 118 pins
               PASS  liberty_slow  1060 tables of 312 arcs, 0 arcs removed, 0 added, largest change +0.80147 ns (scan_out[5] clk_core rising_edge cell_fall)
   derivative: PASS  lef  162 pins alike in name, direction, use, layers and 235 shapes, 6 obstruction shapes alike, antenna figures differ on 119 pins
               PASS  liberty_slow  1060 tables of 312 arcs, 0 arcs removed, 0 added, largest change +1.49199 ns (clk_fab clk_fab minimum_period fall_constraint)

The derivative's clk_fab minimum period in the slow model rose from 7.00
to 8.49 ns, within the 10 ns period; the engine's fell from 7.85 to 7.57 ns.

Before S14, the sign-off command's checks ran alone on the same layouts
(V5: slack and electrical of rovuma_bse_160 on M5, +0.268 ns; V6: ten logic
and timing checks of rovuma_bse_448 on N2, crossings, equivalence and the
RTL proof among them, then placement, macros, grid, routing, antennas, DRC
and LVS), all passed.

7 Sign-off
==========

The figures of run S14 by level are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (S14)
     - rovuma_bse_160 (M5)
     - rovuma_bse (M5)
     - rovuma_bse_448 (N2)
   * - Setup at slow / fast, func
     - +0.268 ns / +2.117 ns
     - +0.941 ns / +2.791 ns
     - +0.178 ns / +2.066 ns
   * - Hold at slow / fast, func and shift
     - +0.254 / +0.095 ns
     - +0.254 / +0.095 ns
     - +0.273 / +0.091 ns
   * - Shift setup at slow / hold at fast
     - +2.617 / +0.095 ns
     - +2.617 / +0.095 ns
     - +2.231 / +0.091 ns
   * - Power in the window, energy a step
     - 85.60 mW, 385.2 nJ a step
     - 77.12 mW, 385.6 nJ a step
     - 98.34 mW, 442.5 nJ a step
   * - Static IR drop, worst rail
     - 0.638 mV, 0.053%
     - 0.574 mV, 0.048%
     - 0.568 mV, 0.047%
   * - Port registers from the mean arrival
     - 0.289 ns
     - 0.289 ns
     - 0.126 ns
   * - step_cycles, slots
     - 656, 384
     - 656, 384
     - 654, 448
   * - Bench, gatesim, coverage, mutants
     - bench 16 of 16 at 6.25 ns, gatesim 24 of 24; 99.9% lines, 98.9% branches, 93.3% and 100% (control) of mutants
     - bench 16 of 16 at 6.944 ns, gatesim 24 of 24; 99.9% lines, 98.9% branches, 93.3% and 100% (control) of mutants
     - bench 16 of 16 at 6.25 ns, gatesim 24 of 24; 99.9% lines, 98.9% branches, 96.7% and 100% (control) of mutants
   * - Faults caught
     - 14 of 14
     - 14 of 14
     - 14 of 14

The 144 MHz part's step_cycles reads 656, where release 3.0 read 653. The
window counter runs freely, so a step's sweep starts up to seven cycles
after the broadcast (specification, section 10), and the bench's strobes
now fall at another phase of it: its workload window starts 111 ns later.
host_in_tready rises one clk_fab edge later after each reset, which moves
the bench's packets and strobes; the shift was not traced further. The
schedule is unchanged, and 656 is within the 660 cycles of the plan.

The power goals are met by 0.60 mW (160 MHz part), 0.48 mW (144
MHz part) and 2.26 mW (derivative). The own checks passed on both
levels (scan shift through every chain at its listed position, the reset X
check, insertion at both corners, the floorplan and scan targets), and so
did the view checks (pins of LEF, netlist and GDS; each Liberty model within
10 ps of the block's timing).

8 Not run or open
=================

- Design review row RV4-1 stays open (section 5).
- No release run (``--release``) of the commit that holds S14's record has
  been made; S14 itself is a recorded run.
- The kit's extra DRC rules on M5 (run E12) were stopped after ten minutes
  to leave memory for S14, and have no result. On N2 they passed (run E11,
  862 rules, no marker, 184 minutes), on the GDS of the working tree's
  build, which differs from S14's only in the date fields of its library
  and structure records.
- The rule of interface 8.9 for dac_tready high in one cycle of three was
  taken as given and not simulated, and the whole-old-or-new rule of 8.4
  was read in the lane alone.
- A zero-delay simulation cannot show a pulse on a gate enable, so the fix
  of RV4-4 rests on the design and on the timing of the clears, not on a
  test.

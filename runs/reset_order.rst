=====================================
Reset order of the host link, run S15
=====================================

1 Change and run
================

Both reset ports now enter through clk_fab, which closes the host port before
any logic behind it is reset, and the port opens again only once clk_fab has
seen the clk_core side of the link leave reset (specification, section 13;
interface, sections 2 and 9). Both layouts were built anew from the changed
RTL and constraints: M6 for the six-lane engine (rovuma_bse_160 and
rovuma_bse) and N3 for the seven-lane derivative (rovuma_bse_448). No ECO was
made, so no ECO script or patch belongs to this change.

The recorded run S15 is ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6 RUN=S15`` on a clean clone of commit 37ca697 with an empty
build folder and an empty HOME. It rebuilt M6 and N3 byte for byte against
the layouts first built in the working tree (final DEF md5 ff7fa57a and
2efe8ecb). rovuma_bse_160 and rovuma_bse passed 28 checks each and failed
the faults check on one planted fault (section 7); the own checks and view
checks of both levels passed. The derivative's sign-off in S15 was stopped
after its first checks, since run S15d was signing off the same layout at
commit ba0656b beside it. The lock check of S15 had nothing to compare
(N/A), where S15f and S15d passed it. No single run therefore signs off
the head.

.. code-block:: text

   FAIL  faults       13 of 14 items passed, 1081 s
           fail clock_root_downsized: the command exited with 0 and did not print 'FAIL  clk_core  slow'
   SIGNOFF FAIL rovuma_bse_160 (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF FAIL rovuma_bse (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS rovuma_bse_448: 30 passed; not applicable: frozen, rebuilt, levels, record   (run S15d)

2 Fault and cause
=================

The requirements ask that no port accepts a transfer while the logic behind
it is in reset. After the previous change the core reset reached the core
domain, the packet parser and the receive FIFO's read side among it, through
three clk_core flops from the pin, while host_in_tready fell only at clk_fab
edge 4. The fab reset cleared the host link's clk_fab side after edge 2,
while link_rst_n took rst_fab_n from the pin through two clk_core flops.
Nothing ordered the two sides, so the clk_core side entered reset first, and
beats were transferred at clk_fab edges at which the parser was already in
reset: for a core reset at edges 2 and 3 in most resets, for a fab reset at
edge 2 in about half. Design review row RV4-1 had listed the core case as
open.

3 Changes
=========

The commits of the change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - 3936a23
     - rst_core_n passes only the clk_fab synchronizer (core_sync_fab_n),
       which clears the link's clk_fab side and host_in_tready's pin
       register after clk_fab edge 2, is the data of the link's registers
       that act on it at edge 3, and is the input of the core domain's
       reset chain. The clk_core side of the link takes the fab reset from
       fab_rst_n. link_rst_n is a clk_core flop of the receive FIFO's read
       gating and returns into clk_fab through two flops, on which
       host_in_tready and the fab FIFO handshakes open. The reset crossings
       between the clocks are bounded at 3.0 ns in func and shift, with
       hold not checked, and listed for the sign-off command.
   * - df3ac94
     - Interface 2, 9.1 to 9.5, specification 13, integration notes 1.3
       and 7, design review section 9 and row RV4-1
   * - 75ea497
     - The scripts and patches of release 1.4's metal-only fix back in the
       tree (eco/), outside the build and CI; they run at commit 068de9f
   * - 38e4f0b, 37ca697
     - Tests (section 4), the planted fault ambient_load_link_reset, and
       the test reset_core's row of specification 19

4 Tests
=======

``make check-host-reset`` now holds the port to the requirement, at both
levels and in CI. For each reset alone and both overlapping in either order,
the first fall swept over a clk_fab cycle at 26 offsets and five clk_core
phases at both core periods, resets of exactly 100 ns and of 137.5 ns, and a
host that is not reset and offers a beat at every clk_fab edge, it fails on
any transfer at a clk_fab edge at which one of eight reset nets of the design
between host_in and the parser is asserted (fab_rst_n, core_sync_fab_n,
fab_link_rst_n, fab_seen_n, link_rst_n, the core reset's early and late
outputs, parser_rst_n), at assertion and at release. It also checks the
edges of interface 9.2 and 9.3, that beats and BLEED writes transferred at
edges 1 and 2 are never answered or applied, the ABORT rule, the discard of
an open packet and the first access after the release.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test
     - Current RTL
     - RTL of commit ad4f0f4
   * - ``make check-host-reset``, both levels
     - 1,664 trials, 16,646 checks, no transfer into reset; 1,062 beats
       lost at edges 1 and 2, 109 responses cut with an ABORT, 471 cut
       without one (fab reset), 82 open packets discarded, host_in_tready
       back at most 7 clk_fab cycles after the release
     - 1,280 checks fail in 844 trials: 922 transfers into reset, all at
       assertion (306 trials of a core reset alone, 117 of a fab reset
       alone, 366 overlapping); host_in_tready 1 at edge 3 in 349
   * - ``make check-abort-spread``
     - 12,163 checks; 2,010 responses cut with an ABORT, 2,022 whole
     - Does not build against the old host link's ports, so it fails
   * - Testbench, 16 tests, both levels
     - 16 of 16
     - reset_core, reset_both, overrun and workload fail on
       host_in_tready at edge 3

The checks that the old RTL cannot fail (the release side of the net check,
the first-access bound, the lost beats and writes, the ABORT rule, the
discard) were each seen to fail on a one-line change of the new RTL.
check-abort-spread fails on three ABORT-rule changes. The testbench fails
on a reset held 2 ps short of 100 ns. The planted fault of the AMBIENT test
was replaced: with link_rst_n a flop of the receive FIFO's read gating, the
link reset can no longer fall on the cycle of an AMBIENT write, so the old
fault changed nothing. The new one, the lanes' load gated with the link
reset, fails ``make check-ambient-reset`` at six and seven lanes.

5 Design review
===============

The changed plan was worked through against the requirements and the
documents, edge by edge with crossing delays anywhere within their bounds,
and in 160 runs of a simulation of the host link with random crossing
delays and first stages that resolve either way inside their setup and hold
windows. That simulation found no transfer into reset, no loss that the
interface does not allow and no hang, and failed on the previous RTL (446
errors), on tready without the returned link reset (134) and on 40 ns
resets. It showed rows RV5-1 to RV5-7 of the design review, section 9. Two
stay open: RV5-1, the read-latency bound of interface 8.8, which counts no
time for the pointer crossings and is exceeded at 100 ns against 98.6 ns
with a 1.0 ns crossing, and RV5-4, the clear paths of the pin registers,
which the timer does not time. Measured once with the timer's clear arcs
enabled (slow corner, 6.25 ns), the path from core_sync_fab_n through
in_ready_pin's clear to host_in_tready has +2.58 ns against the 4.5 ns
output budget on layout M6 with run S15's extraction (+2.45 ns on M6a), and
from fab_rst_n through out_valid_pin's clear to host_out_tvalid +3.53 ns
(+3.44 ns). The review also corrected the minimum length's
derivation (40.4 ns needed, 100 ns kept) and the first-access bound (the
eighth clk_fab edge).

6 Layouts
=========

The flow and its settings are those of release 3.0. Each layout took about
three minutes on eight threads. The first builds, M6a and N3a, had the
reset crossings bounded in func alone. In shift the two clocks run in phase,
so the new flop-to-flop crossing from clk_fab into clk_core was timed for
hold and missed on N3a:

.. code-block:: text

   fail hold/shift/typ_1p20V_25C: -0.11525 ns (at least 0),
     u_host_link.core_reset_sync.stage2$_DFF_P_/Q to u_core_reset.reset_sync.stage1$_DFF_P_/D
   fail hold/shift/fast_1p32V_m40C: -0.085232 ns (at least 0), the same path

Every register takes its scan data pin in shift, so nothing is captured
across these crossings there, as for the FIFO pointers: the shift
constraints now bound them at 3.0 ns and leave hold out. The same commit
moved rst_core_n's input delay to clk_fab, which changed synthesis, so M6
and N3 are the builds of commit 3936a23.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Figure
     - M6a, 160 MHz
     - M6, 160 MHz
     - N3a, 448
     - N3, 448
   * - Setup, flow
     - +0.179 ns
     - +0.353 ns
     - +0.240 ns
     - +0.252 ns
   * - Hold slow / fast, flow
     - +0.241 / +0.088 ns
     - +0.246 / +0.092 ns
     - +0.227 / +0.093 ns
     - +0.213 / +0.094 ns
   * - Setup / hold, sign-off slack check
     - +0.180 / +0.064 ns (V7)
     - +0.355 / +0.064 ns (V11)
     - +0.240 / -0.173 ns (V8), +0.093 after the shift constraints (V9)
     - +0.253 / +0.093 ns (V12)
   * - Design area after the routed repair
     - 2,382,189 um2
     - 2,381,291 um2
     - not judged
     - 2,714,520 um2
   * - Cells without SRAMs and fill, routed / synthesized
     - not judged
     - 99,685 / 81,404
     - not judged
     - 114,559 / 93,154

At 6.944 ns the sign-off slack check gave +0.853 ns setup and +0.064 ns
hold on M6a (V10). The reset crossing from fab_rst_n into clk_core
takes 1.45 ns of its 3.0 ns bound on M6a.

7 Sign-off runs
===============

The planted fault clock_root_downsized sets the clk_core root buffer to the
weakest size in a copy of the final DEF and expects the own insertion check
to fail. M6's clk_core tree is faster than M5's (2.257 ns against 2.468 ns
at slow), and with the root alone downsized the worst sink reached only
2.699 ns, inside the 2.7 ns cap, so the check passed it, rightly:

.. code-block:: text

   clock root clock_root: sg13g2_buf_16 to sg13g2_buf_1
   PASS  clk_core  slow  worst 2.699 ns of 14523 sinks at u_decoder.bitmap_committed\[375\]$_SDFF_PP0_/CLK, cap 2.7 ns

The fault now also sets every buffer that the root drives to the weakest
size (commit ba0656b), which gives 3.088 ns on M6 and fails the check. Run
S15f is the sign-off command's lock and faults checks of rovuma_bse_160 and
rovuma_bse at commit ba0656b on a copy of S15's engine build: lock 3 of 3
and faults 14 of 14 on each part. Run S15d is every check of rovuma_bse_448
with ``--record`` at commit ba0656b on a copy of S15's derivative build.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - rovuma_bse_160 (S15)
     - rovuma_bse (S15)
     - rovuma_bse_448 (S15d)
   * - Setup at slow / fast, func
     - +0.355 / +2.053 ns
     - +1.028 / +2.423 ns
     - +0.253 / +1.860 ns
   * - Hold at slow / fast, func and shift
     - +0.234 / +0.064 ns
     - +0.234 / +0.064 ns
     - +0.213 / +0.093 ns
   * - Power in the window, energy per step
     - 85.87 mW (goal 86.2), 386.4 nJ
     - 77.36 mW (goal 77.6), 386.8 nJ
     - 98.47 mW (goal 100.6), 443.1 nJ
   * - Static IR drop, worst rail
     - 0.628 mV, 0.052%
     - 0.565 mV, 0.047%
     - 0.934 mV, 0.078%
   * - Checks
     - 28 passed, faults failed; faults 14 of 14 and lock in S15f
     - 28 passed, faults failed; faults 14 of 14 and lock in S15f
     - 30 passed, lock and faults among them
   * - Bench, coverage, mutants
     - 16 of 16, gatesim 24 of 24; 99.9% lines, 98.9% branches; 93.3% and
       100% (control) of mutants
     - the same
     - 16 of 16, gatesim 24 of 24; 99.9% lines, 98.9% branches; 96.7% and
       100% (control) of mutants

Against S14 on M5 and N2, setup at 6.25 ns rose by 0.087 ns on the engine
and by 0.075 ns on the derivative, and the worst hold, in shift at the fast
corner, fell from +0.095 to +0.064 ns on the engine. The derivative's IR
drop rose from 0.568 to 0.934 mV, still 0.078% of the 2% limit.

The own checks of S15 gave a clk_core insertion delay of 2.257 ns (M6) and
2.698 ns (N3) at slow, N3's 2 ps inside the 2.7 ns cap at a lane 5 SRAM
enable register, and 1.561 ns and 1.446 ns on clk_fab. The kit's extra DRC
rules passed on a GDS of M6 built in the working tree from the same DEF
(run E13: 862 rules, no marker, 168 minutes). Their run on N3, E14, was
stopped to leave memory for CI and S15. CI (``.ci/run`` on a clean clone of
commit 37ca697 with an empty HOME) passed in 1,658 s beside S15.

``make compare-views`` against release 3.0's views, rebuilt at commit
14aaa7a, passed at both levels: 162 LEF pins with 230 and 235 shapes and 6
obstruction shapes alike. The Liberty models drop two arcs, the setup arcs
of rst_core_n and rst_fab_n to clk_core, since both ports now reach clk_fab
registers alone.


=================================
Power on the sign-off workload
=================================

1 Release 1.0
=============

Release 1.0 (commit c3f9bae, run S5) takes 72.65 mW on test=workload at the
typical corner (1.20 V, 25 C), as the sign-off command gives it. Its
per-instance power table of that run was grouped by
scripts/power_breakdown.py, which takes a cell's kind from its master and the
flow's instance names, and its unit from its hierarchical name. A cell that
the flow added without such a name (buffers, clock tree, hold cells) is
charged to the unit of all that it drives, or to "shared" where it drives
more than one unit. The table below gives the kinds.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Kind
     - Cells
     - Power (mW)
     - Share
   * - Flip-flops (and the lockup latch)
     - 15,118
     - 29.84
     - 41.1%
   * - Logic, repair buffers included
     - 75,529
     - 22.91
     - 31.5%
   * - Clock tree buffers
     - 4,190
     - 16.28
     - 22.4%
   * - SRAMs
     - 6
     - 2.82
     - 3.9%
   * - Clock gates
     - 208
     - 0.52
     - 0.7%
   * - Hold buffers
     - 2,689
     - 0.27
     - 0.4%
   * - Tie cells
     - 2,748
     - 0.00
     - 0.0%

The units are given below. Each lane takes about 10.2 mW, so the six lanes
take 61.3 mW of the 72.65 mW.

::

    unit (mW)                     flops    logic  clk buf     SRAM clk gate     hold    total
    lane 0                         4.44     3.72     1.82     0.47     0.05     0.00    10.50
    lane 1                         4.40     3.59     1.64     0.47     0.05     0.00    10.15
    lane 2                         4.38     3.48     1.86     0.47     0.05     0.01    10.25
    lane 3                         4.39     3.37     1.71     0.47     0.05     0.00     9.99
    lane 4                         4.43     3.56     1.63     0.47     0.05     0.00    10.14
    lane 5                         4.45     3.54     1.78     0.47     0.05     0.00    10.29
    core_reset                     0.02     0.00     0.00     0.00     0.00     0.00     0.02
    dac_stream                     0.42     0.16     0.14     0.00     0.05     0.00     0.77
    decoder                        1.02     0.41     0.58     0.00     0.07     0.00     2.07
    exchange                       0.32     0.17     0.20     0.00     0.02     0.00     0.71
    host_link                      1.19     0.30     0.77     0.00     0.07     0.00     2.33
    sequencer                      0.20     0.01     0.06     0.00     0.00     0.00     0.27
    solver                         0.17     0.03     0.22     0.00     0.03     0.00     0.46
    shared                         0.01     0.56     3.87     0.00     0.00     0.24     4.68

Within the six lanes, the two multipliers take 28.3 mW, as listed below. The
flow's cells of a lane are mostly its clock tree.

::

    lane parts, six lanes (mW)    flops    logic  clk buf     SRAM clk gate     hold    total   flops
    lane multiplier                9.19     7.90     0.00     0.00     0.00     0.00    17.09   1,068
    interpolation multiplier       7.01     4.23     0.00     0.00     0.00     0.00    11.25     876
    rest of lane                  10.29     5.20     0.00     2.82     0.28     0.00    18.60   7,530
    flow cells                     0.00     3.92    10.43     0.00     0.00     0.03    14.38

1.1 Causes
----------

A flip-flop whose clock pin hangs on the ungated clk_core tree takes about
8 uW, and one behind a clock gate about 0.5 uW. In release 1.0, 2,640 lane
flops are on the ungated tree: the 1,944 multiplier pipeline flops, the six
operand registers of the multipliers and a few control registers. They take
21.7 mW of the 29.84 mW of flip-flops, and the 560 leaf buffers of the
ungated tree, 18 uW each, mostly serve them (10.1 mW). The gated trees have
3,475 buffers but take 1.5 mW, since their clocks run only in the cycles of
their gate.

In the workload a step starts about every 1,890 core cycles, and a lane has
work in flight for about 552 cycles of it (64 slots of eight cycles and the
five-slot pipeline). In the other cycles the operand registers still load
every cycle, from operand selects whose inputs include the multipliers' own
results, so the multiplier logic keeps switching on values left from the last
cell. The interpolation multiplier also has two free issue cycles in each
window.

1.2 The flow's estimate
-----------------------

make power-estimate runs the bench's workload test on a stage's own netlist
in the simulator and reads the activity back at the typical corner. Run W0
gives it for release 1.0's layout, commit 8543cde.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Figure (mW)
     - Total
     - Flip-flops
     - Logic
     - Clock tree
   * - Sign-off, run S5
     - 72.65
     - 29.84
     - 22.91
     - 16.28
   * - W0, clock tree stage, placement parasitics
     - 69.68
     - 21.88
     - 27.68
     - 16.59
   * - W0, final layout, nominal extraction
     - 68.80
     - 21.59
     - 27.38
     - 16.28

The clock tree agrees exactly on the same layout, but the flow gives the
flip-flops 28% less and the logic 20% more. On one multiplier output flop the
data pin toggles 59 million times a second in the flow's simulation and 36
million times in the sign-off command's, with a different share of time
high. The difference was not traced further. A likely cause is that the two
simulations start from different random states, and that the operand
registers, which reload from the multipliers' own results while a lane is
idle, carry those states through the whole run. The flow's figure is
therefore used only to compare layouts of one netlist kind with each other,
and every figure of a release is the sign-off command's.

2 Release 1.1
=============

2.1 Changes
-----------

Each change below was judged on the flow's estimate of one layout against
another, and the kept set was then run through the sign-off command (run
C3, on layout P12 of commit af65c34).

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 32

   * - Run
     - Change
     - Flow estimate (mW)
     - Saving
   * - W0
     - Release 1.0, clock tree stage
     - 69.68
     -
   * - W1
     - Lane multipliers, their operand registers, the curve lookup and the
       SRAM address gated by the cells in flight (specification, section
       7.3), with the spare cells, clock tree stage
     - 35.62
     - 34.06 mW, 48.9%
   * - W2
     - The same, routed (layout P11), nominal extraction
     - 35.57
     - 33.23 mW against W0's final layout (68.80)
   * - W3
     - Sink clusters driven by buf_4 in place of buf_8, routed (layout P12)
     - 33.81
     - 1.76 mW, clock tree 10.21 to 8.47 mW

The gating took the flip-flops from 21.59 to 9.61 mW, the logic from 27.38 to
12.16 mW and the clock tree from 16.28 to 10.21 mW in the flow's estimate on
the routed layout. The multipliers' own share fell from 26.5 to 7.7 mW. The
1,008 spare cells take no power, since their inputs are tied and their flops
sit behind gates that open once a step.

2.2 Tried and dropped
---------------------

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - Run
     - Idea
     - Outcome
   * - X1
     - Copies of the clock gates made by the tree builder, so that a gate
       drives its sinks with fewer buffer levels
     - The builder's option made no copy, and the tree was identical to
       W1's. Copies would also have added gates whose clock pins switch in
       every cycle, where the gated trees below them take 1.5 mW in all.
       Dropped.
   * - X2
     - Power recovery by the timing repair after the clock tree, to shrink
       cells that repair had left large on paths with slack
     - The repair changed nothing and was taken back (worst setup +0.214 ns
       at slow against a 0.1 ns margin). Dropped.
   * - none
     - A narrower enable for the lane multiplier (the cells of stages 1 to
       3 in place of all five)
     - Not laid out. The OR of cell_valid[3:1] also matched release 1.0 in
       a side-by-side simulation of every test, but it would save about
       0.2 mW by an estimate from the breakdown, against a smaller margin in
       the cycles that the gate covers. Kept at active.

The SRAMs were already enabled only in cycles that read or write, so their
2.8 mW is unchanged. Only their address register loaded in every cycle, which
is now gated.

2.3 Sign-off figures
--------------------

The sign-off command's power of layout P12 (run C3) is 38.94 mW on the
workload at the typical corner, 46.4% below release 1.0 and 26.06 mW below
the goal of 65.0 mW. The activity comes from a simulation without cell
delays, so glitch power is not in the figure, in either release. The saving
claimed is the difference of two such figures, and any glitch power of the
multipliers while they worked is in neither.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11

   * - Kind (mW)
     - 1.0, S5
     - 1.1, C3
     - Cells, 1.0
     - Cells, 1.1
   * - Flip-flops
     - 29.84
     - 14.92
     - 15,118
     - 15,118
   * - Logic, repair buffers included
     - 22.91
     - 11.90
     - 75,529
     - 76,060
   * - Clock tree buffers
     - 16.28
     - 8.47
     - 4,190
     - 5,217
   * - SRAMs
     - 2.82
     - 2.80
     - 6
     - 6
   * - Clock gates
     - 0.52
     - 0.67
     - 208
     - 244
   * - Hold buffers
     - 0.27
     - 0.18
     - 2,689
     - 2,756
   * - Spare cells
     - 0
     - 0.00
     - 0
     - 1,008
   * - Total
     - 72.65
     - 38.94
     -
     -

Each lane now takes about 4.9 mW in place of 10.2 mW. The lane parts are
given below for run C3.

::

    lane parts, six lanes (mW)    flops    logic  clk buf     SRAM clk gate     hold    total   flops
    lane multiplier                3.07     2.71     0.00     0.00     0.00     0.00     5.78   1,068
    interpolation multiplier       1.94     1.54     0.00     0.00     0.00     0.00     3.49     876
    rest of lane                   6.57     3.79     0.00     2.80     0.44     0.00    13.59   7,530
    flow cells                     0.00     2.17     4.13     0.00     0.00     0.01     6.31

The flow's estimate read 33.81 mW on the same layout, 13% below the sign-off
figure, against 5% below it on release 1.0. The flip-flops again account for
the gap (9.60 against 14.92 mW), which section 1.2 discusses.

2.4 Timing before and after
---------------------------

The timing, hold and insertion figures of the two releases are given below.
The 1.1 column is the sign-off command's run C3 for slack and the project's
insertion check on layout P12.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - 1.0 (S5)
     - 1.1 (C3, P12)
   * - Worst setup, func, slow corner (ns)
     - +0.305
     - +0.229
   * - Worst hold over both modes and every corner (ns)
     - +0.065
     - +0.037
   * - Insertion delay clk_core, slow / fast (ns)
     - 2.187 / 0.940
     - 2.530 / 1.046
   * - Insertion delay clk_fab, slow / fast (ns)
     - 1.458 / 0.606
     - 1.591 / 0.678

The insertion delay of clk_core at the slow corner rose by 0.343 ns and stays
under its cap of 2.7 ns by 0.170 ns. Each gated multiplier branch has three
buffer levels below its gate, and the tree builder balances every other
branch to it. Setup and hold margins are those of run C1's settings, which
were not changed.

3 Release 1.2: power at the operating point
===========================================

3.1 The window
--------------

The sign-off workload runs the configuration load, eleven host-paced steps
about 1,890 cycles apart, then ten steps at the 720-cycle period with their
load and bitmap writes. From release 1.2 the workload run prints
window_start_ns and window_end_ns around those ten steps, and the sign-off
command takes power and IR drop between them (signoff/rovuma_bse.toml,
[power]). The window is 49,997 ns, 7,200 core cycles, about 222 us after the
last core reset. A lane works in 552 of the 720 cycles of a step there, 77%,
against 29% over the whole run.

Both earlier releases were measured in the window with the new bench, by
signoff run --only power on their own layouts: release 1.0 rebuilt from
commit c3f9bae in a build folder of its own (run Q1), and release 1.1 rebuilt
from commit 92e9771, whose layout files are those of 1091fcf (run Q2).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sign-off figure (mW)
     - 1.0, whole run (S5)
     - 1.0, window (Q1)
     - 1.1, whole run (S6)
     - 1.1, window (Q2)
   * - Total
     - 72.65
     - 100.53
     - 38.94
     - 81.73
   * - Sequential
     -
     - 37.42
     -
     - 29.87
   * - Combinational
     -
     - 30.78
     -
     - 24.27
   * - Clock network
     -
     - 18.54
     -
     - 13.86
   * - SRAMs
     - 2.82
     - 13.79
     - 2.80
     - 13.74

At the operating point release 1.1 saves 18.80 mW on release 1.0, 18.7%,
where the whole run showed 33.71 mW, 46.4%. Most of the whole-run saving came
from the lanes' idle time, which the window does not have. The SRAMs, which
are enabled only to read and write, draw 13.7 mW in the window against 2.8 mW
over the whole run, because the cells are stepped 2.6 times as often.

3.2 The flow's estimate against sign-off
----------------------------------------

On release 1.1's layout the flow's estimate in the window (activity from its
own window start to the end of the run) is 65.40 mW against the sign-off
command's 81.73 mW, 20% low, where it was 13% low over the whole run. The
instance tables of the two runs on the same layout give the difference by
cell kind below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind (mW, internal and switching)
     - Sign-off (Q2)
     - Flow estimate
   * - Flip-flops
     - 29.85
     - 18.46
   * - Buffers, clock tree included
     - 18.03
     - 16.98
   * - SRAMs
     - 13.73
     - 11.92
   * - Other cells, by difference
     - 20.12
     - 18.04

The clock network agrees within 5%, so the clocking of the gated flops is the
same in both: the gated clock of lane 0's multiplier toggles in 75.6% of the
core cycles in the sign-off run and 70% in the flow's, whose activity runs on
3.8 us past the window's end, when the engine has stopped. The data do not
agree. On lane_shift[0] of each lane, the flip-flop's output toggles 4,080
times in the window in the sign-off run and 1,360 times in the flow's.

The cause is the bench's random stimulus. bring_up draws the window's
coefficients, shifts and thresholds, and each step's load current and
bitmap, from $urandom, and the simulator of the flow and the one of the
sign-off command give different sequences for the same seed: the first draws
of the workload run are 685,062,139,615 and 918,414,560,408 on the same
bench, and the window starts at 222,433.680 ns in one and 222,496.176 ns in the
other. The two runs therefore apply different coefficients to the same
netlist, and the multipliers' operands toggle at different rates. The window
starts 222 us after the last core reset, so states carried from random start
values are not the cause that section 1.2 suspected. The estimate can't be
brought within 5% while the two simulators draw different stimulus, and no
option of the flow's simulator follows the other's random sequence. The flow's
estimate is therefore used only to compare layouts of one netlist with each
other, each on the same stimulus, and every release figure is the sign-off
command's.

3.3 The clock tree of release 1.2
---------------------------------

The clock tree of section 17 of the specification was judged in the window
with the flow's estimate (runs K5 to K8, runs/clock_tree.rst). On the routed
layouts the flow gives the figures below, in the window and over the whole
run.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Flow estimate (mW)
     - 1.1, window
     - K8, window
     - 1.1, whole run
     - K8, whole run
   * - Total
     - 65.40
     - 64.86
     - 33.77
     - 33.19
   * - Flip-flops
     - 18.47
     - 18.45
     - 9.59
     - 9.58
   * - Logic
     - 21.35
     - 21.21
     - 12.15
     - 12.05
   * - Clock tree buffers
     - 12.43
     - 11.83
     - 8.46
     - 7.80
   * - Clock gates
     - 0.81
     - 0.92
     - 0.65
     - 0.78
   * - Hold buffers
     - 0.41
     - 0.52
     - 0.18
     - 0.24
   * - SRAMs
     - 11.92
     - 11.92
     - 2.74
     - 2.74

In the window the clock tree and its gates take 0.49 mW (3.7%) less, and the
block 0.54 mW (0.8%) less. No RTL change was made for power in release 1.2.
The breakdown of run Q2 by register group showed no remaining bank that is
clocked while it holds: the flops clocked in every cycle with an output that
toggles under 2% of their clock take 2.44 mW in all, in small counters, flags
and configuration registers below the eight-bit width at which banks are
gated. The multiplier pipelines, which take most of the flip-flop power, load
in every cycle in which a lane works, and the SRAMs draw power only for the
reads and writes that the schedule needs (their Liberty gives a clock edge
with every enable low no energy).

4 Release 1.3
=============

4.1 The flow's estimate on the sign-off stimulus
------------------------------------------------

From release 1.3, make power-estimate takes its activity from the same
simulator, bench, test and seed that the sign-off command runs the bench
in. The stage's netlist, with the bench and the reference model, is built
in Verilator with the sign-off configuration's bench options; the workload
test runs with seed 1 and writes a SAIF of the design's nets between the
bench's window_start_ns and window_end_ns figures, the [power] window of the
sign-off configuration. The flow's power report reads it back at the
typical corner, on the stage's extraction, and the estimate fails when
fewer than 95% of the pins are annotated. On layout K8 the window ran from
222,434 to 272,430 ns, as in the sign-off run, and 360,902 of 362,129 pins
(99.66%) were annotated.

On layout K8 the estimate and the sign-off command's figures of run S7,
which rebuilt K8 byte for byte and gave run C5's 81.17 mW, are split by the
same script (scripts/power_breakdown.py) from each tool's instance table:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Kind (mW)
     - Cells
     - Sign-off (S7)
     - Estimate
     - Difference
   * - Flip-flops
     - 15,118
     - 29.84
     - 20.16
     - -32.4%
   * - Logic
     - 76,009
     - 23.67
     - 23.67
     - 0.0%
   * - Clock tree buffers
     - 4,960
     - 12.37
     - 12.37
     - 0.0%
   * - SRAMs
     - 6
     - 13.73
     - 13.73
     - 0.0%
   * - Clock gates
     - 316
     - 1.00
     - 0.94
     - -6.0%
   * - Hold buffers
     - 3,967
     - 0.56
     - 0.56
     - 0.0%
   * - Total
     -
     - 81.17
     - 71.43
     - -12.0%

Logic, clock tree buffers, SRAMs and hold buffers agree to the hundredth of a
milliwatt, so the activity is the same: the cause that section 3.2 found,
the two simulators' different random stimulus, is gone. Flip-flops and clock
gates stay out of the 5% bound. Their switching power agrees (2.27 and 2.28
mW for the sg13g2_sdfrbpq_1 flops); the difference is all in internal power,
27.04 mW at sign-off against 17.35 mW in the estimate for the
sg13g2_sdfrbpq cells. A flop clocked in every cycle whose output never
toggles in the window reads 7.07 uW at sign-off and 3.94 uW in the estimate
(lane 5's host_read_capture), and a flop on a rarely enabled gate 0.062
against 0.032 uW. Traced on single flops against their Liberty tables, the
difference is one more internal-power table a clock edge: the sign-off
command's power engine adds a sequential cell's unconditional
internal-power table at every clock edge, on top of the table of the state
that its `when` condition selects, where the flow's report uses the
unconditional table only in states that no condition covers. This reading
fits the figures; the engines' sources were not read. The clock gate, a
sequential cell too, differs in the same way, and no option of the flow's
report was found that counts the tables as the sign-off command does. The
estimate is therefore 12% low, and every kind but the sequential cells
agrees within 0.1%: it judges clock tree and logic changes on the sign-off
stimulus, and the release figures remain the sign-off command's.

4.2 Release 1.3 against release 1.2 in the window
-------------------------------------------------

Release 1.3 changes the clock tree alone (runs/clock_tree.rst, section 4);
no change of function or micro-architecture was made. The table splits the
sign-off command's figures of both layouts by kind, and gives the flow's
estimate of layout L4 beside them. Layout L4's sign-off figures are those of
run Q5, the power check alone; run C6 rebuilt L4 byte for byte and gave the
same total.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 14 12

   * - Kind (mW)
     - Cells, L4
     - Release 1.2, K8 (S7)
     - Release 1.3, L4 (Q5)
     - Change
     - L4 estimate
   * - Flip-flops
     - 15,118
     - 29.84
     - 29.65
     - -0.19
     - 20.04
   * - Logic
     - 76,204
     - 23.67
     - 23.66
     - -0.01
     - 23.66
   * - Clock tree buffers
     - 3,220
     - 12.37
     - 9.40
     - -2.97
     - 9.40
   * - SRAMs
     - 6
     - 13.73
     - 13.75
     - +0.02
     - 13.75
   * - Clock gates
     - 316
     - 1.00
     - 0.99
     - -0.01
     - 0.93
   * - Hold buffers
     - 757
     - 0.56
     - 0.04
     - -0.52
     - 0.04
   * - Spare cells
     - 1,083
     - 0.00
     - 0.04
     - +0.04
     - 0.04
   * - Total
     -
     - 81.17
     - 77.53
     - -3.64
     - 67.85

By the sign-off command's own groups, sequential, combinational, clock
network and SRAMs are 29.84, 24.23, 13.37 and 13.73 mW for K8 (run C5) and
29.65, 23.73, 10.39 and 13.75 mW for L4 (run Q5): the clock network takes
10.39 mW of 77.53, 13.4%, against 13.37 of 81.17, 16.5%. The flow's estimate
fell by 3.58 mW from K8 to L4 (71.43 to 67.85 mW) where the sign-off figure
fell by 3.64 mW, and it reads every kind but the sequential cells as the
sign-off command does. On L4 352,825 pins were annotated in the sign-off run
and 351,743 of 352,825 (99.69%) in the estimate.

Of the 3.64 mW, 2.97 mW come from the clock tree buffers: 3,220 cells in
place of 4,960, with 2,080 clk_core leaf nets in place of 3,428, and gates
and gate roots beside their region drivers, so that the long wires run only
while their gate is enabled. 0.52 mW come from the hold buffers, 757 in place
of 3,967, since the gated subtrees are balanced against each other and the
SRAM clocks lead the lanes by 0.8 ns.

4.3 The spare cells
-------------------

Unused, the 1,083 spare cells take 0.04 mW in the window at sign-off. Their
inputs are tied, their flops hang on gates that open once a step or less
often, and the 19 spare clock gates' CLK pins are the only spare pins on an
ungated clock: their internal power at the clock edges is 0.039 mW of the
0.04 mW (2.1 uW a gate), the 76 spare flops take 0.6 uW in all, and every
other spare cell reads zero. The charge of the spare gates' input pins is
counted with the middle buffers that drive them, among the clock tree
buffers.

4.4 Over the whole run
----------------------

Run W6 took the sign-off command's power check alone over the whole
workload run on layout L4, with the configuration of run W5
(signoff/rovuma_bse_whole_run.toml), for comparison with the earlier
releases:

.. code-block:: text

   PASS  power        4 of 4 items passed, 663 s
   figures: power_mw=36.239

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off figure, whole run (mW)
     - K8 (W5)
     - L4 (W6)
   * - Total
     - 38.32
     - 36.24
   * - Sequential
     - 14.89
     - 14.80
   * - Combinational
     - 12.04
     - 11.88
   * - Clock network
     - 8.61
     - 6.76
   * - SRAMs
     - 2.78
     - 2.79

4.5 The goal
------------

The goal of release 1.2, at most 77.6 mW in the window, is met by 0.07 mW
(run Q5; the recorded run C6 and the release run are in
runs/release_s8.rst). It was attempted twice: release 1.2's tree from the
floorplan saved 0.56 mW (81.73 to 81.17 mW), and release 1.3's tree saved
3.64 mW more. The margin is small: a change of the layout that adds about
25 clock buffers, or 0.7% more clock network power, would take the figure
over the goal, so every later change of the block is to be
judged with the sign-off command's power check in the window.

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

========================
Rovuma-BSE design review
========================

1 Findings
==========

The plan was reviewed against the Rovuma-BSE requirements before design work.
Concrete cases were worked through the plan and its budgets recomputed, and
rows DR-1 to DR-12 are the faults that were shown. A second reading of the plan
against the requirements gave rows R2-1 to R2-5. The plan was fixed as the
table states. Section numbers refer to the Rovuma-BSE specification (spec) and
the Rovuma-BSE interface (interface). Tests are runs of the top-level
testbench, and runs are the records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - R0 = 40,000 read as a signed 16-bit operand becomes negative, so a
       discharge current raises V by 625 mV. Curve differences and abs(I) of
       a full-scale current wrap.
     - High
     - 25 x 17 and 17 x 17 signed multipliers, unsigned fields zero-extended,
       17-bit differences, cell current and abs(I) saturated (spec 6, 7.2)
     - test=fullscale
   * - DR-2
     - At 1C a step moves the 28-bit charge by 0.37 LSB, which rounds to 0
       below 1.34C. The RC, hysteresis and temperature increments also fall
       below half an LSB.
     - High
     - Guard bits in the slot words, global coefficients with shifts, dither
       (R2-1), slowest rates and limitations stated (spec 3, 12)
     - test=slowrates
   * - DR-3
     - One masked sum per cycle puts the last word of a slot row into its
       accumulator 11 cycles after the result register, beyond the six allowed.
     - High
     - One masked adder tree per string, last word after 5 cycles (spec 8)
     - RTL assertion on the reduction latency in bse_exchange, test=workload
   * - DR-4
     - A strobe after the sixth word of a bitmap packet gives half the cells
       the new bits and half the old.
     - Medium
     - Staging copy committed in one cycle on tlast, the step latches only
       committed copies, a commit in the sample cycle goes first (interface
       8.6, 8.7)
     - test=strobe_commit
   * - DR-5
     - A whole-word host write of kq restores a temperature read many steps
       earlier, and the heating since then is lost.
     - Medium
     - Owner bit masks on every write, host writes masked to kq and sn while
       running (interface 6)
     - test=config
   * - DR-6
     - A core reset alone withdraws host_out_tvalid before acceptance, and a cut
       host packet resumes with a data word parsed as a header. The raw reset
       reaches clk_fab registers asynchronously.
     - High
     - Each reset crosses into the other domain through a synchronizer, pin
       registers follow their own domain, a presented beat is held, a cut
       response ends with ABORT, a cut packet is discarded (interface 9).
       Both resets reach every register at a clock edge (section 8)
     - test=reset_core, test=reset_fab, test=reset_both, check-host-reset,
       check-abort-spread
   * - DR-7
     - An asynchronous reset inside the setup and hold window of a write turns
       address 74 into 64 or 10 and overwrites another slot.
     - High
     - No reset on the SRAM pin registers, enables cleared at a clock edge
       (with R2-5), outcome of a reset in mid-sweep specified (interface 9.2)
     - test=reset_core
   * - DR-8
     - The rule for the lane count can pick five lanes once a lane passes about
       4,090 cells, and 384 cells at five lanes would write into the curve
       table.
     - High
     - None to the rule, which the requirements set at trial synthesis. A lane
       keeps 64 slots at any LANES, the choice is made on trial placements,
       and the throughput limit follows 64 x LANES (spec 1)
     - Run T1 (trial synthesis, lane count), test=workload
   * - DR-9
     - With dac_tready low from cycle 150 to 720 the tlast beat is dropped, and
       the next step's beats join the old frame 64 channels off.
     - Medium
     - After the first dropped voltage beat the rest of the step's voltage
       beats are dropped, entries are kept for the totals, whose flags mark
       the truncated frame (interface 8.9)
     - test=backpressure
   * - DR-10
     - Five radix-2 divisions take 170 cycles, so the step needs 724 cycles
       and more with the reduction and the total beats.
     - High
     - Radix-4 divider, solve within 100 cycles, total beats in the budget,
       660 cycles in all (spec 9, 10)
     - test=workload, test=strings4
   * - DR-11
     - At 30% less cell area the spine shrinks to 133 um, too narrow for the
       vertical buses of the corner lanes, the clock trunk and power.
     - Medium
     - Spine of at least 250 um, checked at RTL freeze, with a stated fallback
       (spec 15.2)
     - The spine check of scripts/check_floorplan.tcl in CI, congestion of
       the trial and frozen outlines in runs P1 and P2
   * - DR-12
     - A_DIN and A_BM need 1.05 to 1.22 ns of hold at the slow corner, and one
       delay cell leaves 768 SRAM pins 0.20 ns short.
     - Medium
     - Two delay cells on each A_DIN and A_BM pin, in the estimate and along the
       pin edge, early SRAM clocks allowed (spec 15.2, 17, 18)
     - Run P3 (slack at the SRAM pins at both corners), slack check of run S2
   * - R2-1
     - Rounded at the guard bits, the temperature moves only above 1.5 C/s,
       a 10 s RC branch 100 mV from its target never moves, and a hysteresis
       30 mV from its bound moves only below about 50 ms.
     - High
     - Dither from the bit-reversed step number below the stored LSB, the same
       in RTL and model (spec 5). Charge, RC branch and temperature follow
       rates down to 2^-16 of their stored LSB a step. The hysteresis rate
       factor is kept in Q23, so time constants up to 41.9 s at the applied
       current are followed; slower ones are a listed limitation (spec 12.4, 12.6)
     - test=slowrates, the model's long-run rate check (make model-rates)
   * - R2-2
     - A bleed subtracted from a discharge-positive current charges a resting
       cell and raises its voltage, so balanced cells drift apart.
     - High
     - The bleed adds to the string current, saturated to 24 bits (spec 6)
     - test=fullscale, test=workload
   * - R2-3
     - Discarding host beats through the next tlast after every reset throws
       away the first complete packet after power-up or after a core reset
       between packets.
     - High
     - Packet-open flag in clk_fab, cleared only by rst_fab_n, and a discard
       after a core reset only while it is set (interface 9.2, 9.5)
     - test=reset_core, test=reset_fab
   * - R2-4
     - One reserved FIFO entry holds only the first total beat, so the beat
       with dac_tlast is lost or stalls the step.
     - Medium
     - Two entries kept for the totals, and a whole frame dropped and counted
       when fewer than two are free at the step start (interface 8.9)
     - test=backpressure
   * - R2-5
     - A core reset just before an edge clears the registers that feed the SRAM
       pin registers while the enable is still set, so the SRAM writes a mixed
       address and data word.
     - High
     - Fully synchronous core reset, with the SRAM enables cleared one edge
       before any register that feeds the SRAM pins changes (spec 13)
     - test=reset_core (reset in each cycle of the window, then a readback of
       every slot)

2 Clock changes of releases 1.1 and 1.2
=======================================

The lane clock gates and spare cells of release 1.1 and the clock tree plan of
release 1.2 were reviewed in the same way, against the requirements and the
plan alone, before the tree was scripted. The cases worked were a gate's enable
in its last cycle of work, scan shift through a gated branch, the insertion
delay of the deepest branch at the slow corner, hold at the fast corner across
taps and gated trees, and a spare flop used in a fix. Rows CR-1 to CR-9 are the
faults that were shown. The gate enables cycle by cycle, a core reset in the
middle of a cell, scan shift and capture through the gate copies, the enable
timing of a gate far from its source and the spare cells' tie levels were
worked through and found correct.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - The interpolation multiplier's operand, product, sum and rounding
       registers sit behind four gates whose trees are not balanced against
       each other. Skew and clock-path derating could take a stage path below
       the 0.04 ns that the budget of spec 18 leaves.
     - High
     - No RTL change. The trees are built and timed, and the flow repairs
       setup with the built tree. The routed layout keeps every func setup
       path at or above +0.10 ns at the slow corner.
     - Sign-off timing at the slow corner (runs K8, C5)
   * - CR-2
     - Level by level with Liberty delays at their real loads, the planned
       path to the deepest sink takes 2.5 to 2.76 ns at the slow corner, not
       2.4 ns.
     - High
     - Each level was measured in trial trees (runs K0 to K8). The region
       drivers are placed by the script with sg13g2_buf_8 cells, every tap
       has its own buffer, gates are copied by region, and the tree below
       each gate starts on an sg13g2_buf_8 (spec 17). Layout K8 gives
       2.478 ns, 0.222 ns inside the cap but 0.078 ns over the plan, set by
       the tree below the exchange's widest gate (spec 17.2). Closed in
       release 1.3: every level is built by the script, the gates are copied
       by region with three levels below each, and layout L4 gives
       2.321 ns at the slow corner (spec 17.3).
     - make check-insertion-slow (runs K8, C5; layout L4, run C6)
   * - CR-3
     - A spare flop gets no clock edge while the core reset is held, since its
       gate opens only once a step, so a flop used in a fix stays unknown
       after reset.
     - Medium
     - Closed in release 1.3. Every cluster holds a spare clock gate on its
       region's free clock, which runs during a reset; a fix moves the flop
       behind it and ties its GATE high, and the flop then loads in every
       cycle, reset included (spec 15.4).
     - Spare listing of layout L4 (every spare gate with its clock net and
       place); sign-off run C6 (structure, clocks, LVS) with the gates on
       the tree. No fix was made, so no flop was loaded through one
   * - CR-4
     - A fix that needs a flop loaded every cycle, or in another cycle than
       its gate's one cycle a step, must move the flop's clock pin to another
       clock net.
     - Medium
     - Closed in release 1.3. Each cluster's spare clock gate has its GATE
       tied low and its SCE on a scan enable net, so a fix moves GATE to the
       enable it needs, or to a tie-high output for every cycle (spec 15.4).
     - Spare listing of layout L4; sign-off run C6. No fix was made
   * - CR-5
     - The spine has no clk_fab spare flop, although the clk_fab sides of
       both host FIFOs are there.
     - Medium
     - Closed in release 1.3. A cluster of 57 cells stands at the median
       place of the registers behind the receive FIFO's entry gates, at the
       south end of the spine, with its flops on entry 14's gate and its
       spare gate on clk_fab (spec 15.4). The transmit FIFO's 20 clk_fab
       registers sit by the west pins, about 110 um from the host link's
       cluster, whose flops and spare gate are on clk_fab too.
     - Spare listing of layout L4 (spare_fab_0 and spare_host_0, clock nets
       on clk_fab); sign-off run C6
   * - CR-6
     - A spare flop used in a fix is on no scan chain, and no re-stitch is
       described.
     - Low
     - Spec 15.4 states that a used spare flop stays off the chains unless a
       metal fix re-stitches it next to its neighbour on a chain
     - Floorplan check, fault spare_on_chain
   * - CR-7
     - The power figure and the IR drop at that power come from a workload
       with a step every 1,890 cycles, where a lane works 29% of the time. At
       the specified 200 kHz step rate it works 77% of the time.
     - Medium
     - The sign-off power window covers ten steps at the 720-cycle period
       with their host traffic (spec 19.1, runs/power.rst)
     - Sign-off power and drop in the window (runs Q1, Q2, C5)
   * - CR-8
     - The 1,008 spare cells drive nothing, against the requirement that every
       cell serves the function.
     - High
     - No change. The requirement binds the RTL, and the spare cells are a
       layout provision for metal-only fixes, counted apart from the logic in
       spec 2.1 and 15.4 and kept off the scan chains.
     - scripts/cell_count.py, floorplan check
   * - CR-9
     - Spec 15.4 named the spare flops' clocks before the gates were copied by
       region.
     - Low
     - Spec 15.4 now says that each spare flop hangs on the copy of its gate
       for its own region
     - Floorplan check (spares off chains)

3 Clock tree and spare gates of release 1.3
===========================================

The release 1.3 plan of the clock tree and the spare clock gates
(spec 15.4, 17.1 and 17.2) was reviewed against the requirements and the plan
alone, while the scripts were first written, and every fix below was in the
scripts before a layout was judged. The cases worked were a gated subtree's
latency against the free registers' tree at both corners, hold at the fast
corner between subtrees and across taps, scan shift and capture through the
new structure, a spare gate's enable tied high by a metal fix in the middle
of a step, and a spare flop loaded during a reset. Rows CR-10 to CR-17 are the
faults that were shown. The latch-based spare gate cannot glitch when a fix
ties its enable high, a flop behind it then loads in every cycle with the
reset included, the lockup latches hold between the clocks in shift, and the
enables of the copied gates keep more than 5 ns of setup. The checks named in
the last column were run on release 1.3's layout L4 in run C6 (sign-off
electrical, clocks and slack, make checks) and passed; the clock tree report
is that of layout L4 (runs/clock_tree.rst, section 4).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-10
     - A delay cell (sg13g2_dlygate4sd1_1) adds 0.31 ns at the slow corner,
       so a branch 0.06 ns early would end 0.25 ns late, and the latest sink
       would pass 2.7 ns with a third region level and the 5% derates.
     - Medium
     - Branches take sg13g2_buf_2 in series, about 0.17 ns each, and only as
       many as the measured lead rounds to, so a branch ends within half a
       step of the latest one. Insertion is judged from the per-pin report
       with the derates (spec 17.2).
     - Clock tree report at the clock tree stage, make check-insertion-slow
   * - CR-11
     - A spare gate added to a middle buffer after the leaves were grouped
       gives that buffer 9 loads, over the fanout limit of 8.
     - Medium
     - The spare gates are grouped with the leaves, so a middle buffer
       drives at most 8 pins of either kind (flow/clock_tree.tcl).
     - Sign-off electrical check (fanout on clock nets)
   * - CR-12
     - Leaves formed by count alone join a register at the west pins
       (step_strobe) with registers 750 um away. The leaf's clock-pin slew at
       typical would be 0.19 to 0.34 ns, over 150 ps, and the register would
       be late for the port-register skew.
     - Medium
     - Each leaf is sized by its estimated load of pins and wire, and a
       group whose load is over the largest leaf cell's bound is halved, so
       a distant register gets a leaf beside it (spec 17.1).
     - Sign-off clocks check (clock-pin slew, port-register skew)
   * - CR-13
     - A spare flop moved behind the spare gate and stitched into a chain by
       a fix would miss shift clocks, since the gate's SCE is tied low.
     - Medium
     - Each spare gate's SCE is on the scan enable net of the nearest design
       gate with a load to spare, like every other gate (spec 15.4).
     - Spare check of the flow (every input tied or on a scan enable net),
       make check-scan-shift
   * - CR-14
     - Sizing by load alone leaves a gate of 8 registers and a gate of 64
       full leaves 0.11 to 0.23 ns apart at the slow corner, which leaves no
       hold margin at the fast corner between neighbouring subtrees.
     - Low
     - Each subtree's median register arrival is estimated after placement,
       and a subtree that is early takes buffers ahead of its root, about
       0.18 ns each, up to the 90th percentile of its clock (spec 17.1).
     - Clock tree report (spread), sign-off hold at the fast corner
   * - CR-15
     - Halving at the median gives 1.26 times ceil(n / 8) leaves, about 2,400
       leaves of 6 sinks.
     - Low
     - Groups are cut at a multiple of eight, so only one leaf of a group is
       short before the load bound splits wide groups (spec 17.1).
     - Clock tree report (leaf nets, sinks per leaf)
   * - CR-16
     - The clk_fab estimate of 1.35 ns leaves out the gate level and the
       830 um from the clk_fab pin to the receive FIFO's storage in the
       spine, and spec 15.4 put the FIFOs' clk_fab side at the west edge.
     - Low
     - Spec 17.2 restates the estimate with the span, and spec 15.4 places
       the fab cluster by the receive FIFO's storage in the spine.
     - make check-insertion-slow (clk_fab)
   * - CR-17
     - The seven tie-low cells of a cluster carry all 56 inputs tied low, so
       a fix that needs a new constant 0 finds no free tie-low input.
     - Low
     - With the spare gate's SCE on scan enable, 55 inputs are tied low and
       one tie-low input stays free in every cluster.
     - Spare report of the flow

4 Metal-only fix of release 1.4
===============================

The plan of release 1.4's fix (spec 15.5) was worked through against the
requirements and the interface alone, with no part in the fix's scripts,
after the fix's first build and before its final one. That build, layout
F1, had ORed the new bits into the response register's D inputs and missed setup by
1.22 ns, which the plan already records, so the cases were worked on the
plan that feeds the bits through the scan multiplexers. Every input
combination of the plan's terms (2^22, with scan shift) was enumerated
against the interface's rules with no mismatch, and cycle traces were drawn
for the cases of rows EC-4, EC-5 and EC-7. Rows EC-1 to EC-3 are the faults
that were shown, and rows EC-4 to EC-10 the cases that held. The runs named
in the last column are those of layout F3, the fix's final build (run C7,
runs/release_14.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - EC-1
     - The plan's cell table listed nine NAND2 cells in spine_2, where a
       cluster holds eight and the terms use seven.
     - Low
     - Table corrected to the terms' 26 gates (spec 15.5).
     - The fix's connection report (26 gates, one flop, one clock gate)
   * - EC-2
     - The first full sign-off of the fix counted 2 cells removed, against
       the plan's "no cell removed", and 70 nets rerouted, one over the
       planned count. The two tie cells whose nets lost every load dropped
       out of the netlist once their nets were destroyed.
     - Medium
     - Emptied tie nets keep their tie cells as drivers and lose only their
       wires, and INFO bits 8 and 9 share one select a21o, so the fix
       touches 69 nets (spec 15.5).
     - Sign-off goals cells_removed, cells_added, cells_moved,
       cells_resized (0) and nets_rerouted (at most 69)
   * - EC-3
     - The flag register stays off the scan chains, so scan tests neither it
       nor its next-state gates, against the requirements' full scan.
     - Low
     - None in release 1.4: the flag is listed as a register that scan does
       not test (spec 15.5). Closed by release 1.4.1, in which the flag
       joins chain 5 (spec 15.6, section 5 below).
     - Release 1.4: not covered by scan. Release 1.4.1: make eco-checks
       (scan shift simulation shifts the flag at its listed position, chain
       trace)
   * - EC-4
     - An overrun with a clear acting two cycles before, one before, in,
       one after and two after its sample cycle.
     - None
     - Flag 1, 1, 1, 0, 0 and OVERRUN_COUNT 1, 1, 1, 0, 0, as interface 5.1
       and 8.10 require, the count restarting at 1.
     - test=overrun (five clear offsets), gate simulation of the final
       netlist
   * - EC-5
     - A strobe in the last cycle of a core reset and in the first cycle
       after it.
     - None
     - The count gate opens in the reset and the flag takes 0. After it run
       is 0, so no overrun. This holds because the flag's reset is the core
       reset chain's last register; its early output would leave the flag
       set after every reset. The plan now names that register.
     - test=reset_core (strobe in the first cycle after the reset)
   * - EC-6
     - A fab reset alone while STATUS is read.
     - None
     - No net of the flag's cone lies in clk_fab. The response is lost as
       interface 9.3 allows, and the flag is kept.
     - test=reset_fab, test=reset_both
   * - EC-7
     - OVERRUN_COUNT saturated at 16'hFFFF, more overruns, then a clear.
     - None
     - The count gate's enable holds every overrun, so the flag sets while
       the count holds, and a clear takes both to 0.
     - No test tells it apart at the ports (spec 19.1); sign-off equivalence
       of the flag's next state against the patched RTL
   * - EC-8
     - The flag's clock and its hold at the fast corner against the
       registers that launch its inputs.
     - None
     - The flag's clock arrives 0.844 ns at fast, against 0.861 to 0.880 ns
       at its launching registers. Hold slack +0.479 ns at D, +0.625 ns at
       the spare gate's enable, +0.257 ns from the flag to bit 3's SCD.
     - Sign-off slack, hold at the fast corner; make eco-timing
   * - EC-9
     - Scan shift and capture with the flag off the chains.
     - None
     - In shift the selects are 1 and the scan data multiplexers pass the
       chain, so every chain is unchanged. In capture a STATUS or INFO read
       loads the new bits in place of D.
     - make eco-checks (scan shift simulation and chain trace), sign-off
       slack in shift
   * - EC-10
     - The read path from the flag to host_out at the slow corner.
     - None
     - Flag to bit 3's SCD +5.349 ns, SCE of bits 3, 8 and 9 +3.42 to
       +3.47 ns, the read multiplexer's D of bit 9 +0.249 ns. The transmit
       FIFO, pin register and host_out paths are those of release 1.3.
     - Sign-off slack, setup at the slow corner; make eco-timing

Two points were raised without a fault. The a21o selects replace whole bits
of any word that the response register loads in the READ state at address
0x01 or 0x06; a memory read loads in the WAIT state, so it is not touched,
which the sign-off equivalence of the response register's next state
against the patched RTL proves for every state. The flag's next state is
right only because its gate's enable is exactly overrun, clear or reset,
which the same equivalence check proves.

5 Revision of the fix, release 1.4.1
====================================

The revised plan (spec 15.6, as first committed) was worked through against
the requirements and the interface alone, with no part in the plan or the
fix's scripts, on the cases below: a branch that joins held wiring, a cut
under a Via3 that stays, the flag on its chain in shift at the fast corner,
scan capture with the flag on the chain, the chain lengths after the stitch
and the read path at the slow corner with and without a spare buffer. The
cases were worked on L4's DEF and listings with the plan's rules written out
as scratch scripts, without the layout tools. The review ran beside the
first builds of the revision (G1 and G2), so rows RV-3 and RV-4 were also
met there. Rows RV-1 to RV-8 are the faults that were shown, and rows RV-9
to RV-13 the cases that held. The runs in the last column are those of
layout G5, the revision's final build (runs/release_141.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV-1
     - With one graph node for each via and leaves removed one at a time,
       the Via1, Via2 and patch stacked on a lost pin touch one another and
       are never a leaf: 40 of the 62 lost pins keep their old net's Via1,
       a short against the new net (such as the tie-low net on the spare
       gate's GATE, which would hold the overrun count's enable).
     - High
     - A node is removed when the nodes that it touches still touch one
       another without it, which takes the via at a junction (spec 15.6).
       The cut fails if any remaining shape touches a lost pin.
     - The cut's own check on every build (G3 to G5: no lost pin touched);
       sign-off LVS
   * - RV-2
     - The same rule leaves lone via enclosures of 0.061 um2 on Metal2 (four
       Via2) and Metal3 (one Via3), below the minimum area of 0.144 um2.
     - High
     - The removal rule of RV-1 takes a via that joins nothing; the Metal3
       that joins a Via3 of the dead part stays with it.
     - Sign-off DRC (Metal2 and Metal3 minimum area)
   * - RV-3
     - Kept wiring held as special wiring leaves a kept pin that carries
       its net's only Via1 with no access point, so a branch to the nearest
       kept pin cannot be routed (address bit 0's branch point
       u_decoder._2422_/B has room for one Via1).
     - Medium
     - The branch point is the driver pin, whose output pin has room for a
       second via (spec 15.6). Build G1 showed 28 pins without access.
     - The route step fails on a pin without access and on any violation
       outside the pins set aside
   * - RV-4
     - The stub that stays of scan_en_buffer_0_791_net over response bit
       3's SCE (a Metal3 pad under a kept Via3) is not named among the
       shapes held in the scratch copy, so a new route could be drawn over
       it.
     - Medium
     - Every remaining shape of a touched net, stubs included, is held in
       the scratch copy as its own net's fixed wiring.
     - The route step's violation check; sign-off LVS
   * - RV-5
     - The plan's worst path is wrong: +0.223 ns is at response bit 7
       (+0.780 ns in L4), not bit 9, and the branch from the address
       register to spine_2 (about 330 um) loads the register as release
       1.4's route did, so kept wiring recovers little, and a buffer in
       spine_2 takes off only two gate pins.
     - Medium
     - Figures corrected. Address bit 0 for spine_2 comes from the load
       buffer on the register's net nearest spine_2 (G5): worst slack of
       the block +0.475 ns, L4's own path; register G3 +0.170 ns, spare
       buffer G4 +0.142 ns.
     - make eco-timing on G3 to G5; sign-off slack, setup at the slow corner
   * - RV-6
     - "The planned count of rerouted nets" can mean 70 (wiring changed) or
       53 (new routes), so the goal can be read two ways.
     - Low
     - The goal counts every touched net, 70, and spec 15.6 says how they
       are counted.
     - Sign-off goals, nets_rerouted
   * - RV-7
     - The interface's revision table names release 1.4 alone for revision
       2, while release 1.4.1 also reads version 8'h02.
     - Low
     - Interface 5.1 names releases 1.4 and 1.4.1.
     - The interface document
   * - RV-8
     - The floorplan check fails every spare flop on a chain, so it fails
       the flag; exempting every spare flop would weaken it for L4.
     - Low
     - A spare flop counts as a chain flop only where the chain listing
       names it; any other spare flop on a chain still fails.
     - make eco-checks (floorplan check); fault eco_spare_unlisted
   * - RV-9
     - Branches at held wiring: fanout, antenna.
     - None
     - Two address nets and the cluster's scan enable reach 8 loads, the
       limit, which the connection step checks for every touched net. The
       longest branch gives an antenna ratio of about 115 before it joins
       the driver, under 200, and every new route is whole on Metal3.
     - Sign-off electrical and antenna checks
   * - RV-10
     - The flag on chain 5 in shift at the fast corner.
     - None
     - The link from resistance_sum[0][15] to voltage_sum[0][15] (29.9 um)
       is the nearest and unique. The flag's clock arrives about 0.04 ns
       before voltage_sum[0][15]'s. G5: hold +0.109 ns at fast from the
       flag to voltage_sum[0][15]'s SCD, +0.284 ns into the flag's SCD.
     - Sign-off slack, hold in shift at the fast corner; make eco-timing
   * - RV-11
     - Scan capture with the flag on the chain.
     - None
     - With scan_en 0 the flag's SCE is 0 and its clock is the count gate's;
       its output into the next flop's SCD is not selected.
     - Sign-off equivalence and gate simulation; the fix's own equivalence
       proof
   * - RV-12
     - Chain lengths after the stitch.
     - None
     - Chain 5 grows from 1,889 to 1,890 flops: lengths 1,890 six times and
       1,889 twice, within 37.8 of the mean.
     - make eco-checks (floorplan check, chain trace)
   * - RV-13
     - The chain link's first flop in the exchange's accumulator loop,
       metal fill and the flag's terms.
     - None
     - resistance_sum[0][15]'s output gains about 5 fF against +0.475 ns.
       L4's GDS has no metal fill. The flag's terms match interface 5.1,
       8.10 and 9.3.
     - Sign-off slack and equivalence

6 The 160 MHz part, release 2.0
===============================

The 160 MHz plan (spec 20, as first committed) was worked through against
the requirements, the interface and the plan alone, with no part in the
plan, before any RTL change. The budgets were recomputed from the kit's
Liberty. Rows RV2-1 to RV2-8 are the faults that were shown, each fixed in
the plan, the interface or the constraints before the RTL changed, and rows
RV2-9 to RV2-16 the cases that held. The runs named in the last column are
those of the 2.0 layout and its sign-off runs (runs/release_20.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV2-1
     - A fab reset whose link reset falls in the cycle of an AMBIENT write:
       if the delayed write enable of the lane copies were cleared with the
       packet parser, the decoder's AMBIENT would take the new value and
       the lanes keep the old one, while readback shows the new one.
     - Medium
     - The delayed enable sits beside AMBIENT in the decoder and is cleared
       by the core reset alone (spec 20.2); a core reset clears AMBIENT and
       the copies together.
     - test=reset_fab and test=reset_both of the bench; equivalence of the
       RTL; from release 3.0 the own test ``make check-ambient-reset``,
       which places the fab reset on the write's cycle and its neighbours
       (fault ambient_load_link_reset)
   * - RV2-2
     - The interface described only the 144 MHz part: clk_core at
       6.944 ns, the reset chain of 37.8 ns, and AMBIENT fed to the lanes
       directly.
     - Low
     - Interface 1, 5.1, 8.4 and 9.1 and spec 13 name both parts; the
       chain is 35.0 ns at 6.25 ns within the same 40 ns.
     - The bench at 6.25 ns in the rovuma_bse_160 configuration
   * - RV2-3
     - The coefficient rules of spec 12 assume a 5 us step; at 4.5 us a
       host that programs kq for a 50 Ah cell by spec 12.2 integrates
       charge 11.1% fast, and the RC, hysteresis and thermal time
       constants are 10% short.
     - Low
     - Spec 20.5 gives the rules at 4.5 us (9,007 / C); the arithmetic does
       not change.
     - None; a rule for the host, not a function of the block
   * - RV2-4
     - The Gray pointers' 6.0 ns bound leaves 0.25 ns inside 6.25 ns, and
       the launch spread of a pointer's bits (up to 0.39 ns) and the
       derates of the divergent tree (about 0.16 ns) are not in it.
     - Low
     - The pointers' bound falls to 5.5 ns in both modes; FIFO words,
       resets and scan ports keep 6.0 ns.
     - Sign-off crossings and exceptions checks; the sign-off slack on the
       bounded paths
   * - RV2-5
     - The budget of 20.1 left out the derate of the launch clock's own
       part of the tree; between the spine and a lane it is about 0.17 ns,
       not 0.05 ns.
     - Low
     - Spec 20.1 gives 4.95 ns inside a region and 4.84 ns from the spine
       to a lane.
     - The path report of the final layout by group
   * - RV2-6
     - The area of 20.3 counted only the copies, and 20.4 named two gates
       where its table has eight; spec 14 still gated only banks of eight
       bits or more.
     - Low
     - Spec 20.3 counts about 5,760 um2 (0.12 points) against 43,601 um2 of
       headroom, 20.4 names eight gates, and spec 14 lists the new gated
       registers.
     - The floorplan check of CI and of the final layout
   * - RV2-7
     - Copies with the same input and clock as their original may be merged
       by a synthesis pass that removes equal flops, which undoes the fix.
     - Low
     - Synthesis keeps every register of the RTL under its own name (its
       register policy); the copies are counted in the netlist.
     - The synthesized netlist of the release; the equivalence proof pairs
       registers by name
   * - RV2-8
     - The current of a step rises by 1.11 at 160 MHz, so IR drop above
       1.80% at 144 MHz would exceed 2% at 160 MHz.
     - Low
     - Each part's configuration runs its own IR check on its own power.
     - Sign-off IR check of both configurations
   * - RV2-9
     - The saturating accumulator loop at 6.25 ns, slow corner.
     - None
     - The 32-bit add, carry, saturation select and clear mux take about
       3.1 ns plus 0.70 ns of flop overhead against 5.36 ns.
     - Path report by group
   * - RV2-10
     - The reduction path and the step schedule at their longest, with a
       configuration packet and host back-pressure.
     - None
     - No stage is added, so the reduction keeps 5 of its 6 cycles and the
       step 660 cycles at most in the plan. Host accesses use window cycles
       6 and 7, and back-pressure stalls only packets.
     - test=workload and test=backpressure, step_cycles at both periods
   * - RV2-11
     - AMBIENT copy against a write and a readback around a strobe and a
       core reset; a lane select against a memory write and readback of
       the same lane.
     - None
     - A write in the cycle before, of or after the sample cycle reaches the
       copies three cycles after it, and the first use comes at least 31
       cycles after it. The lane select path is unchanged.
     - test=config, test=strobe_commit and test=reset_core
   * - RV2-12
     - ADJ_l, STRINGS and CHARGE behind clock gates: reset values, readback,
       a write during a step, a core reset alone, scan shift.
     - None
     - The gates open for a write and for the core reset, so values,
       readback and write cycles are unchanged; the test enable runs them in
       shift.
     - test=config, test=strings4, test=reset_core; scan shift simulation
   * - RV2-13
     - The SRAM read with its 0.8 ns lead, the SRAM inputs' setup, the read
       data's hold at fast, and shift.
     - None
     - Read budget 0.898 ns (M1 +0.397); inputs keep about 4.3 ns; clock to
       A_DOUT at fast is at least 1.85 ns against the lead.
     - Sign-off slack in func and shift at both corners
   * - RV2-14
     - Each reset alone and together at its stated length at 6.25 ns.
     - None
     - The longest chain is 35 ns within 40 ns.
     - test=reset_core, test=reset_fab, test=reset_both at 6.25 ns
   * - RV2-15
     - Power of the copies against the gates that pay for them, at both
       periods; the divider at two bits a cycle.
     - None
     - Savings about 0.26 mW at 6.25 ns against 0.05 mW of copies. One bit
       a cycle would need 80 more cycles and break 720; M1 meets the loop.
     - Sign-off power at both periods; step_cycles
   * - RV2-16
     - The configuration and string-current registers into the lanes, the
       port budgets at 6.25 ns and the insertion cap.
     - None
     - The AMBIENT copy's load path is a register-to-register broadcast like
       the string currents'. Port budgets 2.19 to 2.93 ns of wire; insertion
       at most about 2.49 ns with one more level.
     - Sign-off slack and port checks; the insertion check of both clocks

7 The seven-lane derivative, release 3.0
========================================

The plan of Rovuma-BSE 448 (spec 21, as first committed, with the sections
10, 11, 13, 15, 17, 18 and 20 that it builds on) was worked through against
the requirements, the interface and the plan alone, with no part in the
plan, at 6.25 ns and the slow corner unless stated. The budgets were
recomputed from the plan's figures and the kit's Liberty, which gives about
0.5 ns for a millimetre of buffered wire at the slow corner, and the RTL was
read to check the packet, register and gearbox cases. Rows RV3-1 to RV3-5
are the faults found while the plan was prepared, each fixed in it, and
rows RV3-6 and RV3-7 the faults that the review showed in the plan's
budgets and wording, both fixed in the plan after it. Rows RV3-8 to RV3-16
are the cases that held. M4 figures are those of runs/release_20.rst, and
the runs named in the last column are the derivative's trial placement
(runs/trial_448.rst) and its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV3-1
     - Four west tiles of about 509 um leave a band of about 358 um, which a
       lane region over the whole band would fill to 0.72 to 0.80, where
       M4's lane regions fill about 0.51 to 0.58. Taps for rows of tiles
       pair west and east tiles that no longer line up.
     - Medium
     - Lane regions are sized for a fill of 0.54, so the west regions run
       into the spine, and the floorplan script stops below 250 um of
       spine (643.2 um at its narrowest). Each tile takes its own clock
       tap (spec 21.3, 21.5).
     - Floorplan check; region densities in runs/trial_448.rst; the own
       insertion check of both clocks
   * - RV3-2
     - A wrapper level above rovuma_bse would change every instance path
       that the constraints and the layout scripts find by query, and the
       bench would run its DUT, rovuma_bse, at six lanes.
     - High
     - No wrapper. The define ROVUMA_BSE_448 names the top rovuma_bse_448
       and sets LANES to 7 (spec 21).
     - INFO reads seven lanes and slots_per_step is 448 on the RTL and the
       netlist (test=workload); layout M4 rebuilt byte for byte
   * - RV3-3
     - The release 2.0 ceiling of 62,000 cells stands against 93,076
       synthesized cells at seven lanes.
     - Low
     - The derivative's own ceiling of 72,300 cells, the estimate scaled by
       448 / 384 (spec 21.1). The routed count still exceeds it, as at six
       lanes.
     - The size check of the derivative's sign-off run; the miss stays a
       pending item
   * - RV3-4
     - Pins at release 1.4.1's coordinates would put the DAC pins 171.84 um
       inside the new east edge and the host pins 321 um south of their
       place beside lane 1's band, away from their port registers.
     - Medium
     - A pin list of the derivative's own, generated from the tiles of
       both floorplans; the engine's list is unchanged (spec 21.4).
     - Floorplan check of pin edges; port register distances in
       runs/trial_448.rst
   * - RV3-5
     - A case generator that writes a literal 6 in the last lane's right
       ADJ field names lane 6 itself at seven lanes, a value in range, so
       no case reaches the out-of-range arm of the right neighbour select.
     - Low
     - The generator writes the lane count, 7 at seven lanes (spec 21.9).
     - The NAME_lanes7 cases, which write 7 in ADJ_6's right field; the
       derivative's mutant run
   * - RV3-6
     - Lane 3's region runs from x 89.3 to 1,154.9 um with its datapath at
       the spine end (spec 21.3), but the clock tree script puts every sink
       between the SRAM columns (x above 823.8 um) on the spine's branch of
       the tap (spec 17.1, 21.5), 31% of lane 3's region by width. In
       the derivative's placed database 412 to 519 flops of each west lane
       lie there, 67 of lane 3's 146 interpolation multiplier flops among
       them. A lane path between the two branches diverges at the tap and
       has the 4.84 ns of a spine-to-lane path, not the 4.95 ns that spec
       21.6 gives a path inside one region. M4's worst lane path, the lane
       multiplier into the memory data registers, read +0.152 ns routed,
       and the trial times the clocks as ideal, so it cannot show this.
     - Low
     - Spec 21.6 now says that a west lane's cells in the spine hang on the
       spine's branch, and budgets the lane's paths between the two
       branches at 4.84 ns, as paths from the spine to a lane.
     - The routed slack of the lane group at the slow and the fast corner
       in the derivative's layouts and sign-off runs (runs/trial_448.rst)
   * - RV3-7
     - Spec 21.4 says the south pins keep their offset from the middle of
       the spine, but their span, x 1,255.20 to 1,773.60 um, is centred on
       1,514.4 um, the middle of the spine beside lane 3's region (x
       1,154.9 to 1,873.4 um), 160.8 um east of the spine's middle.
     - Low
     - Spec 21.4 names the south end of the spine between lane 3's and
       lane 6's regions as the part that the south pins face.
     - Floorplan check of pin edges
   * - RV3-8
     - String-current and configuration broadcast from the spine to the
       farthest lanes, lane 3 in the west corner and lane 6 in the east.
     - None
     - The nearest corner of lane 3's region lies about 1,140 um from the
       middle of the spine's region and lane 6's about 890 um, against
       about 980 um for M4's corner lanes. The 150 um more, which spec 21.6
       also gives, take about 0.08 ns, and the later sinks 0.03 ns of
       derate, within 4.84 ns. The string-current copy is a register to
       register path, and even 2.2 mm of buffered wire take about 1.1 ns.
     - Slack by group at both corners in the derivative's sign-off run
   * - RV3-9
     - The longest step: 448 slots, a four-string solve, the 114-beat frame
       with dac_tready high, a configuration packet and host back-pressure.
     - None
     - The phases of spec 10 add to 660 cycles at any lane count, since
       the lanes sweep in lockstep. The gearbox takes 7 + c words a row,
       with c = 3s mod 4 left from the row before, and writes one or two
       beats, two for row 63 as at six lanes, so the totals follow the
       reduction as before. Host accesses use window cycles 6 and 7, and
       back-pressure stalls only packets.
     - step_cycles and slots_per_step of test=workload on the derivative;
       test=backpressure
   * - RV3-10
     - A REG_WRITE of ADJ_6 (0x26) and its readback, and a MEM_WRITE and
       MEM_READ of lane 6, within one step.
     - None
     - 0x26 lies below 0x20 + LANES, so it is writable and readable. Lane 6
       is below LANES, selects host_valid[6], and the response takes
       host_rdata[447:384]. The write may be seen by part of the step
       (interface 8.4), and an access to a slot in flight waits for its
       write-back (interface 8.2). Lane 7 and 0x27 stay malformed.
     - test=config and test=malformed on the derivative
   * - RV3-11
     - A BITMAP packet of the header and 2 x LANES = 14 words against the
       decoder's 4-bit beat index.
     - None
     - The last index, 14, fits the index, which stops at 15. The last-beat
       flag is set at index 13, so tlast at 14 commits, and tlast before it
       or a sixteenth beat makes the packet malformed. The 13 staged words
       and the last beat give 448 bits, and lane l takes bit 7s + l for
       slot s.
     - test=malformed (a word short and a word long) and
       test=strobe_commit on the derivative
   * - RV3-12
     - rst_core_n alone, rst_fab_n alone and both, each held for 40 ns
       (200 ns in shift) with clk_core at 6.25 ns.
     - None
     - The longest chain, a core reset that empties the transmit FIFO, is
       four clk_core edges and one clk_fab edge, 35.0 ns. In shift it is
       4 x 40 + 40 = 200 ns. The derivative adds no reset stage, and
       core_rst_early_n clears the seven SRAM enables one edge ahead.
     - test=reset_core, test=reset_fab and test=reset_both on the
       derivative; the reset X check
   * - RV3-13
     - clk_core insertion with a tap per tile: lane 3's tap stands 807 um
       below the split at 1,079.2 um and lane 4's 773 um above it, past
       the 700 um buffer spacing.
     - None
     - Those two tap runs take a second buf_16, and with about 270 um more
       trunk and branch the latest sink is about 2.6 ns against the cap of
       2.7 ns (M4 2.448 ns). clk_fab runs 320 to 400 um farther east into
       the spine's region, up to about 0.2 ns over M4's 1.550 ns.
     - The own insertion check of both clocks at both corners
   * - RV3-14
     - Power and static IR drop of seven lanes against the goal of
       100.6 mW (452.7 nJ a step).
     - None
     - The lanes took 84% of the engine's power (runs/power.rst), so M4's
       85.58 mW scales to about 85.58 x (0.84 x 7 / 6 + 0.16) = 97.6 mW
       before the longer trees and wires, which leaves about 3 mW. Power
       density rises by at most 3%, and M4's static IR drop was 0.74 mV of
       24 mV.
     - Sign-off power and IR checks of the derivative over the ten steps
       of test=workload
   * - RV3-15
     - String sums, totals and the DAC gearbox at seven lanes.
     - None
     - A tree sum is at most 458,745 (19 bits) and a string sum
       29,359,680. A string of 224 cells at 4.2 V sums to 9,408,000 codes,
       within the 24-bit total. One string of all 448 cells would saturate
       above 3.745 V a cell, with bit 25 set, outside the stated use. The
       gearbox's widest window, words 6 to 9 with one word left, stays
       within the ten words of row and leftover.
     - test=fullscale, test=workload and test=strings4 on the derivative
   * - RV3-16
     - Outline and pin counts of seven lanes.
     - None
     - 2,484,509 um2 at 46% and W = 1.3 H give 539 rows of 5,518 sites,
       46.0%, and 1,039.7 um of spine. The 73 west, 67 east and 20 south
       pins lie about 3.8, 3.7 and 27 um apart within lane 1's band
       (y 1,041 to 1,402 um), lane 5's band (y 702 to 1,232 um) and the
       spine beside lane 3.
     - Floorplan check


8 Reset crossings of the host link
==================================

The core reset used to reach the host link's clk_fab registers through a
reset synchronizer with asynchronous assertion, and the fab reset cleared
them at once. The plan was changed so that both resets reach every
register at a clock edge (spec 13, interface 9), and the changed plan was
worked through against the requirements, the specification and the
interface alone, with no part in the change and without the RTL, at both
parts' periods and in shift. Rows RV4-1 to RV4-10 are the faults it showed.
RV4-1 is fixed by the change of section 9, the others are fixed in the plan
and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV4-1
     - rst_core_n falls at 0 ns. The parser and the core side of the
       receive FIFO are in reset from about 14 ns (144 MHz part), while
       host_in_tready stays 1 up to clk_fab edge 3 (up to 30 ns), so beats
       at edges 2 and 3 are taken while that core logic is in reset.
     - High
     - Fixed in section 9 of this review: both resets enter through
       clk_fab, which closes the port before any logic behind it is reset,
       and the port opens only once clk_fab has seen the clk_core side
       leave reset (spec 13, interface 2 and 9).
     - check-host-reset, both levels: no transfer at a clk_fab edge at
       which any reset of the path from host_in to the parser is asserted
   * - RV4-2
     - rst_core_n low for 100 ns, high for 4 ns, low again. clk_fab sees
       the gap and opens host_in_tready while the core never leaves reset.
     - Medium
     - A released reset must stay high for the minimum length before it
       falls again (interface 9.1).
     - Stated rule; no test drives a shorter gap
   * - RV4-3
     - The receive FIFO's chain counted clock edges only. With the
       pointer's crossing at its 5.5 ns bound it needs about 44 ns, more
       than the 40 ns minimum.
     - Medium
     - The read side's reset clears the write pointer's extra clk_core
       stage, so the chain is three clk_fab cycles less one clk_core cycle
       plus 5.5 ns, 28.6 ns and 29.3 ns (interface 9.1, spec 13).
     - check-host-reset at 40 ns (reads after the release answered); reset
       tests of the testbench at the minimum length; sign-off timing of
       the pointer bound
   * - RV4-4
     - rst_fab_n falls 0.2 ns before a clk_fab edge. The write pointer's
       asynchronous clear passes an unread entry's index while a write is
       in progress, its gate enable pulses inside the latch window, and
       the core reads the overwritten entry before link_rst_n falls.
     - Medium
     - bse_reset_sync asserts at clock edges, so the fab reset clears the
       host link's registers just after a clk_fab edge, when the gates'
       latches are closed (spec 13, interface 9.3).
     - Sign-off timing of the clears (recovery and removal); reset tests of
       the testbench. A zero-delay simulation cannot show the pulse.
   * - RV4-5
     - A fall within the setup window of edge 1 is captured at edge 2, so a
       beat at edge 4 is lost, while the text named edges 1 to 3.
     - Low
     - Interface 9.2 names every beat taken after the fall before the named
       edge.
     - check-host-reset (a fall at an edge counts as edge 4 or 5)
   * - RV4-6
     - Both resets with a response cut: section 9.2 asks for an ABORT and
       section 9.3 for none.
     - Low
     - Interface 9.4: a fab reset also cancels an ABORT beat not yet sent.
     - test=reset_both
   * - RV4-7
     - The stage count of each pointer crossing and the make-up of
       link_rst_n were not stated, and the chains depend on them.
     - Low
     - Spec 13 states them.
     - Interface 9.1 chains
   * - RV4-8
     - A MEM_WRITE whose tlast came before the fall may or may not reach
       the SRAM, and section 9.2 gave no rule.
     - Low
     - Interface 9.2: such a packet may or may not have been applied, so
       the host reads back or repeats it.
     - check-host-reset (reads taken before the fall are a whole, in-order
       prefix or lost)
   * - RV4-9
     - rst_fab_n 0.3 ns before a clk_fab edge cleared host_in_tready inside
       the host's setup window.
     - Low
     - As RV4-4: the pins change just after a clk_fab edge (interface 9.3).
     - Testbench checks of tready and tvalid from the named edge of a fab
       reset
   * - RV4-10
     - Section 9.1 gave a minimum length in shift, where the tester holds
       both resets high and scan_mode passes them to the clears.
     - Low
     - Interface 9.1: resets are held high in shift, and a scan test ends
       with both resets at the minimum length in func, as at power-up.
     - Scan shift simulation with both resets held high

The cases that held in the reviewed plan: every other FIFO chain, each
shorter than the receive FIFO's under a core reset, the first host_in
transfer after either release, which comes after the core side is out of
reset, host_in_tready within three to five clk_fab cycles of the later
release, the transmit side under a core reset with host_out_tready high,
low or toggling (the beat on the pins at the named edge holds, a skid beat
is dropped, one ABORT exactly after a tlast-0 beat), both resets
overlapping and released in either order, a second core reset after a gap
of 40 ns, and section 13 in func mode.

9 Reset order of the host link
==============================

Both reset ports now enter through clk_fab: rst_core_n closes the host port
there before the core domain takes it, rst_fab_n reaches the clk_core side
of the link from its clk_fab synchronizer, and the link reset returns into
clk_fab to open the port (spec 13, interface 2 and 9). The changed plan was
worked through against the requirements, the specification and the
interface, with no part in the change, edge by edge at both parts' periods
with crossing delays anywhere within their bounds, and in a simulation of
the host link with random crossing delays and first stages that resolve
either way inside their setup and hold windows (160 runs, resets alone,
overlapping in either order, at 100 ns and longer). That simulation found
no transfer into reset, no lost or repeated beat that the interface does
not allow, no ABORT fault and no hang, and it failed on the previous RTL
and on two planted faults. Rows RV5-1 to RV5-7 are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV5-1
     - A REG_READ at 144 MHz with a pointer crossing of 1.0 ns misses a
       clk_core setup window, and its response is accepted 100 ns after its
       request, over the 98.6 ns of a bound of 5 clk_fab plus 7 clk_core
       cycles. At the 5.5 ns pointer bound every read in a 3,000-read
       simulation misses. That bound counts no time for the two pointer
       crossings, and the MEM_READ bound of 5 plus 49 has the same two.
     - Medium
     - Fixed in interface 8.8: the bounds count one more cycle of each
       clock, one for each pointer crossing (6 clk_fab plus 8 clk_core
       cycles for a REG_READ, 6 plus 50 for a MEM_READ).
     - Document; no test checks the bounds
   * - RV5-2
     - The testbench times a core reset by clk_core cycle, so a fall at a
       given window cycle no longer gives the core reset there: the fall
       reaches core_rst_n four to seven clk_core edges later, with the
       clk_fab phase. The specification 19 row of test reset_core names
       window cycles that the bench no longer aims at.
     - Low
     - Not changed. The bench also runs on netlists and cannot see the
       core's reset nets. Specification 19 states that the window cycle is
       not aimed, and the README lists it as open.
     - Open
   * - RV5-3
     - Interface 9.2 said both host FIFOs are held empty from clk_fab edge 3,
       but their clk_core sides run on until the core domain takes the
       reset, and in one run made 703 transmit pushes and 462 receive pops
       after edge 3.
     - Low
     - Interface 9.2 names the clk_fab sides.
     - Document
   * - RV5-4
     - host_in_tready at edge 3 of a core reset, and host_out_tvalid at
       edge 3 of a fab reset, fall through an asynchronous clear, and the
       timer times no path through a clear pin, only recovery and removal.
       No failing layout was shown.
     - Low
     - Not changed. The clear paths of the pin registers are not covered
       by sign-off timing, as for the fab reset before. Listed as open.
     - Open; measured once on layout M6 with the timer's clear arcs
       enabled, +2.58 ns and +3.53 ns
   * - RV5-5
     - Interface 9.1 stacked a late capture on each wait for the next
       edge and gave 73.8 ns. The returned link reset falls at most four
       clk_fab edges after the clear, so the need is four cycles of clk_fab
       plus a setup and a hold time, 40.4 ns. A 40 ns reset fails in the
       simulation.
     - Low
     - Interface 9.1 derives 40.4 ns. The minimum stays 100 ns.
     - check-host-reset at 100 ns
   * - RV5-6
     - The first-access bound of interface 9.5 (the tenth clk_fab edge)
       was loose: the worst case is just after the eighth.
     - Low
     - Interface 9.5 and integration notes 7 give the eighth edge.
     - check-host-reset
   * - RV5-7
     - The constraints gave rst_core_n an input delay on clk_core, which no
       longer captures it, and specification 13 listed the response-open
       flag among the registers that take core_sync_fab_n as data.
     - Low
     - The input delay is on clk_fab, and the table lists the registers of
       the RTL.
     - Sign-off crossings and exceptions checks

The cases that held: the port is never open at a clk_fab edge at which
fab_rst_n, fab_link_rst_n, link_open_core, link_rst_n or core_rst_n is
asserted; no beat transferred at edges 1 and 2 is parsed; no FIFO side acts
on a stale or cleared pointer, since the read gating closes at or before
the edge at which a cleared write pointer appears (3.0 ns plus setup and
hold is less than 6.25 ns); the first beat after every parser reset is a
header; one ABORT exactly after a tlast-0 beat cut by a core reset; the port
reopens after every sequence; a glitch of fab_link_rst_n can only go
toward release when fab_rst_n rises at the edge at which core_sync_fab_n
falls, where every cleared register's data already equals its reset
value; and in shift mode scan_mode only passes the tester-held resets to
the clears.

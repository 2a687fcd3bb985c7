=============
Table of runs
=============

Every layout run that decided something is listed below, with its record.
Setup and hold are the worst slack at the slow corner in func (hold at the
slow and the fast corner), TNS the total negative setup slack, overflow the
global router's total, and area the cell area of the database at that stage,
SRAMs included. Layout runs (P, R) give the flow's own figures, with its
nominal extraction once routed up to run P4 and on each corner's RC from
run R1; sign-off runs (S, C, E) give the sign-off command's, on its own
extraction at maximum and minimum RC. K runs are layouts of the clock tree of
release 1.2, several of them stopped at the clock tree stage, J runs the
clock tree trials of release 1.3, stopped at the clock tree stage, and L runs
its routed layouts. Q and W runs are the sign-off command's power check
alone, from run Q3 with its slack, clocks and electrical checks, and from
run Q6 the sign-off command on a build of the fix. F runs are builds of
release 1.4's metal-only fix of layout L4, whose figures are those of the
sign-off run named. M runs are the layouts of release 2.0, built and
repaired at 6.25 ns, with the flow's figures and the design area of its
report after the routed repair, and V runs the sign-off
command's checks alone on one of them in the rovuma_bse_160
configuration (V4 in the rovuma_bse_448 configuration). N runs are the
layouts of the seven-lane derivative of release 3.0, with the flow's
figures. M5 and N2 are the two layouts built anew from the RTL of the reset
change (runs/reset_crossings.rst), and M6 and N3 those of the reset order
change (runs/reset_order.rst), with the flow's figures after the routed
repair.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 14 10 8 12 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - placement, LANES 4 to 7
     - +0.117 to +0.510
     - 0
     - before the tree
     - not run
     - not run
     - see record
     - trial_synthesis.rst
   * - P0
     - clock tree (failed)
     - +0.524 placed
     - 0
     - before the tree
     - not run
     - not run
     - 1,911,500 synthesized
     - placement_outline.rst
   * - P1
     - global route
     - -1.251
     - -5,355
     - +0.040 / -0.118
     - 566,733
     - not run
     - 2,622,744
     - placement_outline.rst
   * - P2
     - GDS
     - +0.402
     - 0
     - +0.322 / +0.128
     - 170
     - 0
     - 2,438,513
     - layout_p2.rst
   * - S1
     - sign-off of P2
     - +0.331
     - 0
     - +0.320 / +0.109
     - not judged
     - 0
     - 2,438,682
     - signoff_s1.rst
   * - P3
     - GDS, ports buffered
     - +0.334
     - 0
     - +0.231 / +0.111
     - about 170
     - 0
     - 2,434,157
     - signoff_s2.rst
   * - S2
     - sign-off of P3
     - +0.291
     - 0
     - +0.235 / +0.107
     - not judged
     - 0
     - 2,434,157
     - signoff_s2.rst
   * - P4
     - GDS, slew margin 40%
     - +0.182
     - 0
     - +0.248 / +0.113
     - 163
     - 0
     - 2,438,079
     - signoff_s2.rst
   * - S3
     - make signoff, clean checkout, SIGNOFF PASS
     - +0.126
     - 0
     - +0.227 / +0.087
     - not judged
     - 0
     - 2,438,080
     - signoff_s3.rst
   * - E1
     - kit's extra DRC rules on S3's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,438,080
     - extra_rules.rst
   * - C0
     - sign-off timing of S3's layout, for correlation
     - +0.126
     - 0
     - +0.227 / +0.087
     - not judged
     - not judged
     - 2,438,080
     - correlation_c1.rst
   * - R1
     - route, one ECO round on corner RC
     - +0.253
     - 0
     - +0.240 / +0.080
     - not kept
     - 0
     - 2,426,467
     - correlation_c1.rst
   * - R2
     - GDS, two ECO rounds on corner RC
     - +0.291
     - 0
     - +0.264 / +0.096
     - 181
     - 0
     - 2,426,262
     - correlation_c1.rst, worst_paths_r2.rst
   * - C1
     - sign-off timing of R2's layout
     - +0.305
     - 0
     - +0.263 / +0.096
     - not judged
     - not judged
     - 2,426,262
     - correlation_c1.rst
   * - S4
     - recorded figures of R2's layout
     - +0.305
     - 0
     - +0.263 / +0.096
     - not judged
     - not judged
     - 2,426,262
     - signoff_s4.rst
   * - E2
     - kit's extra DRC rules on R2's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,426,262
     - extra_rules.rst
   * - S5
     - release 1.0, make signoff --release, clean checkout of c3f9bae, SIGNOFF PASS
     - +0.305
     - 0
     - +0.263 / +0.096
     - not judged
     - 0
     - 2,426,262
     - release_s5.rst
   * - W0
     - power estimate of R2's layout (flow), clock tree stage and final
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,426,262
     - power.rst
   * - P11
     - GDS, release 1.1 RTL (gated multipliers) with spare cells
     - +0.291
     - 0
     - +0.264 / +0.096
     - not kept
     - 0
     - not kept
     - power.rst (W1, W2)
   * - C2
     - sign-off power, slack, electrical and clocks of P11's layout
     - +0.338
     - 0
     - +0.239 / +0.083
     - not judged
     - not judged
     - not kept
     - power.rst
   * - X1
     - clock tree stage, clock gate copies allowed
     - +0.130
     - 0
     - +0.226 / +0.100
     - not judged
     - not judged
     - 2,432,774
     - power.rst (dropped)
   * - X2
     - clock tree stage, buf_4 leaves and power recovery
     - +0.214
     - 0
     - +0.171 / +0.100
     - not judged
     - not judged
     - 2,412,495
     - power.rst (dropped)
   * - P12
     - GDS, buf_4 leaves (run W3 on the flow's estimate)
     - +0.230
     - 0
     - +0.208 / +0.084
     - 262
     - 0
     - 2,431,143
     - power.rst
   * - C3
     - recorded figures of P12's layout (--record)
     - +0.229
     - 0
     - +0.207 / +0.084
     - not judged
     - not judged
     - 2,431,143
     - power.rst
   * - E3
     - kit's extra DRC rules on P12's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,431,143
     - extra_rules.rst
   * - S6
     - release 1.1, make signoff --release, clean checkout of 1091fcf, SIGNOFF PASS
     - +0.229
     - 0
     - +0.207 / +0.084
     - not judged
     - 0
     - 2,431,143
     - release_s6.rst
   * - Q1
     - power in the window, release 1.0's layout rebuilt from c3f9bae
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - see record
     - power.rst
   * - Q2
     - power in the window, release 1.1's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,431,143
     - power.rst
   * - K0
     - clock tree stage, variants of the tree builder below placed branches
     - -1.253 to +0.228
     - see record
     - +0.16 to +0.24 / +0.099
     - not run
     - not run
     - see record
     - clock_tree.rst (dropped)
   * - K1
     - GDS, region drivers placed by the script
     - +0.185 before the last repair
     - 0
     - +0.256 / +0.082
     - 201
     - 0
     - 2,456,610
     - clock_tree.rst
   * - K3
     - GDS, free registers behind buffers, a buffer at every tap
     - +0.297 before the last repair
     - 0
     - +0.231 / +0.086
     - 245
     - 0
     - 2,460,901
     - clock_tree.rst
   * - K4, K5
     - clock tree stage, clk_fab and power variants with the estimate in
       the window
     - -0.879 to +0.285
     - see record
     - +0.13 to +0.24 / +0.099
     - not run
     - not run
     - see record
     - clock_tree.rst
   * - K6
     - GDS, cells up to sg13g2_buf_8, 200 um leaves, gate copies
     - +0.370
     - 0
     - +0.225 / +0.073
     - 161
     - 0
     - 2,431,818
     - clock_tree.rst
   * - C4
     - recorded sign-off of K6 (--record), SIGNOFF FAIL on shift hold and
       clk_fab port skew
     - +0.36 func; -0.044 hold in shift
     - 0
     - see record
     - not judged
     - 0
     - 2,431,818
     - clock_tree.rst
   * - K7
     - GDS, hold from the scan inputs timed in the flow
     - +0.361 before the last repair
     - 0
     - +0.224 / +0.082
     - 161
     - 0
     - 2,431,379
     - clock_tree.rst
   * - K8
     - GDS, free clk_fab registers behind a buffer; release 1.2's layout
     - +0.592
     - 0
     - +0.195 / +0.080
     - 163
     - 0
     - 2,435,917
     - clock_tree.rst
   * - C5
     - recorded sign-off of K8 (--record), SIGNOFF FAIL on the power goal
       alone
     - +0.601
     - 0
     - +0.135 / +0.014
     - not judged
     - 0
     - 2,435,917
     - release_s7.rst
   * - W5
     - power over the whole run on K8's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,435,917
     - power.rst
   * - E6
     - kit's extra DRC rules on K8's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,435,917
     - extra_rules.rst
   * - S7
     - release 1.2, make signoff --release, clean checkout of 44489d8, SIGNOFF
       FAIL on the power goal alone
     - +0.601
     - 0
     - +0.135 / +0.014
     - not judged
     - 0
     - 2,435,917
     - release_s7.rst
   * - J1 to J7
     - clock tree, trials of the release 1.3 tree
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - clock_tree.rst
   * - L1
     - GDS, tree of run J6: SRAM clocks 0.8 ns ahead, subtrees padded
     - +0.330
     - 0
     - +0.245 / +0.091
     - 175
     - 0
     - 2,381,581
     - clock_tree.rst
   * - Q3
     - power, slack, clocks and electrical checks of L1
     - +0.330
     - 0
     - +0.245 / +0.090
     - not judged
     - not run
     - 2,381,581
     - clock_tree.rst
   * - L3
     - GDS, L1 with smaller clk_core cells
     - +0.482
     - 0
     - +0.260 / +0.092
     - 208
     - 0
     - 2,362,307
     - clock_tree.rst
   * - Q4
     - power, slack, clocks and electrical checks of L3
     - +0.483
     - 0
     - +0.260 / +0.092
     - not judged
     - not run
     - 2,362,307
     - clock_tree.rst
   * - L4
     - GDS, L3 with stronger clk_fab cells and gates beside their region
       drivers; release 1.3's layout
     - +0.476
     - 0
     - +0.237 / +0.090
     - 193
     - 0
     - 2,363,680
     - clock_tree.rst
   * - Q5
     - power, slack, clocks and electrical checks of L4
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - not run
     - 2,363,680
     - clock_tree.rst
   * - C6
     - recorded sign-off of L4 (--record); goals failed only on the power
       goal's stale pending row
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_s8.rst
   * - W6
     - power over the whole run on L4's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,363,680
     - power.rst
   * - E7
     - kit's extra DRC rules on L4's layout
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,363,680
     - extra_rules.rst
   * - S8
     - release 1.3, make signoff --release, clean checkout of 38d9cbc,
       SIGNOFF PASS (lock not compared)
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_s8.rst
   * - S9
     - release 1.3, make signoff --release, second clean checkout of
       38d9cbc, SIGNOFF PASS with the lock compared
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_s8.rst
   * - F1
     - release 1.4 fix, new bits into the response D inputs, 58 nets;
       sign-off slack and electrical alone (run Q6)
     - -1.220
     - -2.712
     - not judged
     - not judged
     - not judged
     - 2,363,680
     - release_14.rst
   * - F2
     - fix through the scan multiplexers, 70 nets; whole sign-off (run
       Q7), goals failed (2 cells removed, 70 nets)
     - +0.214
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_14.rst
   * - C7
     - release 1.4 fix F3, 69 nets, recorded run, SIGNOFF PASS
     - +0.223
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_14.rst
   * - S10
     - release 1.4, clean clone of 922cfb1, make eco-signoff --release,
       SIGNOFF PASS with the lock compared
     - +0.223
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_14.rst
   * - G1, G2
     - release 1.4.1 fix, kept wiring; branches to kept pins (G1), then
       from drivers (G2); router stopped with DRT-0073 (28, then 9 pins)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,363,680
     - release_141.rst
   * - G3
     - whole routes for nets on Metal1 to Metal3 and tie nets, address bit
       0 from its register; make eco-timing
     - +0.170
     - 0
     - not judged
     - not judged
     - 0 (router)
     - 2,363,680
     - release_141.rst
   * - G4
     - address bit 0 through a spare buffer of spine_2; make eco-timing
     - +0.142
     - 0
     - not judged
     - not judged
     - 0 (router)
     - 2,363,680
     - release_141.rst
   * - C8
     - release 1.4.1 fix G5, 70 nets, masks Via1, Metal2, Via2, Metal3;
       recorded run, all but the faults check passed (clean copy of
       eco_scan_select, fixed in ace5a8b)
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_141.rst
   * - E8
     - the kit's extra DRC rules on G5 (862 rules), no marker
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,363,680
     - extra_rules.rst
   * - S11
     - release 1.4.1, clean clone of 068de9f, make signoff --release, both
       configurations SIGNOFF PASS with the lock compared; own checks,
       masks, equivalence and view checks passed
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_141.rst
   * - C9
     - release 1.4.1 fix G5, recorded run at 155b3bf, SIGNOFF PASS, rows
       equal to C8's
     - +0.475
     - 0
     - +0.237 / +0.090
     - not judged
     - 0
     - 2,363,680
     - release_141.rst
   * - M1
     - GDS, revision 2 RTL (3c3832f) laid out at 6.25 ns as it is, release
       1.3's flow and settings
     - +0.054
     - 0
     - +0.250 / +0.093
     - 0
     - 0
     - 2,374,844
     - trial_160.rst
   * - V1
     - M1, sign-off parasitics, corners, slack, clocks and electrical at
       6.25 ns, all passed
     - +0.054
     - 0
     - +0.250 / +0.092
     - not judged
     - not judged
     - 2,374,844
     - trial_160.rst
   * - V2
     - M1, sign-off power with the bench at 6.944 ns: 77.21 mW; the period
       item failed, since the part signs off 6.25 ns
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,374,844
     - trial_160.rst
   * - M2
     - ECO, M1 with every signal pin in its place of release 1.4.1
     - +0.051
     - 0
     - +0.235 / +0.091
     - 0
     - not judged
     - 2,379,175
     - trial_160.rst
   * - M3
     - ECO, M2 with the routed repair's setup margin at 0.15 ns
     - +0.122
     - 0
     - +0.235 / +0.091
     - 0
     - not judged
     - 2,391,054
     - trial_160.rst
   * - V3
     - G5 of release 1.4.1 in the rovuma_bse_160 configuration, sign-off
       parasitics, corners and slack at 6.25 ns: slack failed, 45
       endpoints, bleed_reg[6] into lane 2's current[21]
     - -0.198
     - -3.014
     - +0.237 / +0.090
     - not judged
     - not judged
     - 2,363,680
     - release_20.rst
   * - M4
     - GDS, RTL of dff2677 with three copies and eight gates, pins of
       release 1.4.1, routed repair at +0.15 ns; release 2.0's layout
     - +0.152
     - 0
     - +0.244 / +0.093
     - 0
     - 0
     - 2,379,168
     - release_20.rst
   * - C10
     - M4, rovuma_bse_160 recorded at aef17eb: every check passed but
       faults (a clean copy of liberty_setup_raised failed)
     - +0.153
     - 0
     - +0.244 / +0.092
     - not judged
     - 0
     - 2,379,168
     - release_20.rst
   * - C11
     - M4, rovuma_bse recorded at aef17eb at 6.944 ns: every check passed
       but faults, as C10
     - +0.826
     - 0
     - +0.244 / +0.092
     - not judged
     - 0
     - 2,379,168
     - release_20.rst
   * - C10f, C11f
     - M4, faults check alone of each part after commit 3380188: 13 of 13
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 2,379,168
     - release_20.rst
   * - E9
     - M4, the kit's extra DRC rules at aef17eb: 862 rules, 0 markers
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,379,168
     - extra_rules.rst
   * - S12
     - release 2.0, clean clone of 593f1b5, make signoff --release, both
       configurations SIGNOFF PASS with the lock compared; own checks and
       view checks passed; DEF equal to M4's
     - +0.153
     - 0
     - +0.244 / +0.092
     - not judged
     - 0
     - 2,379,168
     - release_20.rst
   * - T7
     - placement of the seven-lane derivative, ideal clocks
     - +0.232
     - 0
     - before the tree
     - not run
     - not run
     - 2,237,339 synthesized
     - trial_448.rst
   * - N1
     - derivative, routed, repaired, filled (make LANES=7 finish)
     - +0.271
     - 0
     - +0.249 / +0.090
     - 324 at global route
     - 0
     - 2,711,111
     - trial_448.rst
   * - V4
     - N1, rovuma_bse_448: 20 layout and timing checks passed, bench
       and power not run
     - +0.271
     - 0
     - +0.089
     - not judged
     - 0
     - 2,711,100
     - trial_448.rst
   * - C12
     - N1, rovuma_bse_448 recorded (--record) at commit 4e8c431: SIGNOFF
       PASS, 30 checks passed, 98.358 mW, IR 0.624 mV
     - +0.271
     - 0
     - +0.089
     - not judged
     - 0
     - 2,711,100
     - release_30.rst
   * - E10
     - N1, the kit's extra DRC rules at 3ece3ec: 862 rules, 0 markers
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 2,711,100
     - extra_rules.rst
   * - B1
     - bench of all three levels and the derivative's coverage and
       mutants with the timed host reads of commit a15bef6: 16 of 16
       each, 29 of 30 and 20 of 20 control mutants caught
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - release_30.rst
   * - S13
     - release 3.0, clean clone of 14aaa7a, make signoff --release: both
       layouts rebuilt byte for byte, rovuma_bse_160, rovuma_bse and
       rovuma_bse_448 SIGNOFF PASS, own checks and view checks passed
     - +0.271 (448)
     - 0
     - +0.089 (448)
     - not judged
     - 0
     - 2,711,100 (448)
     - release_30.rst
   * - M5a
     - engine, routed, repaired (make finish), first RTL of the reset
       change, not committed: scan_mode's bypass of the core reset fed
       tready's data and the FIFO handshakes
     - -1.061
     - -33.45
     - +0.253 / +0.092
     - not judged
     - 0
     - not judged
     - reset_crossings.rst
   * - M5b
     - engine, routed, repaired, RTL of commit a1f7b40 (FIFO handshakes on
       their own open inputs, scan_mode on the clears alone)
     - +0.242
     - 0
     - +0.258 / +0.093
     - not judged
     - 0
     - not judged
     - reset_crossings.rst
   * - M5
     - engine, routed, repaired, filled (make finish views) from the RTL
       of commit 67709e4; final DEF md5 a88ef192, rebuilt in S14
     - +0.266
     - 0
     - +0.254 / +0.095
     - not judged
     - 0
     - see S14
     - reset_crossings.rst
   * - N2
     - derivative, routed, repaired, filled (make LANES=7 finish views)
       from the same RTL; final DEF md5 801bf9d0, rebuilt in S14
     - +0.177
     - 0
     - +0.273 / +0.085
     - not judged
     - 0
     - see S14
     - reset_crossings.rst
   * - V5
     - M5, rovuma_bse_160: slack and electrical checks
     - +0.268
     - 0
     - +0.095
     - not judged
     - not run
     - not judged
     - reset_crossings.rst
   * - V6
     - N2, rovuma_bse_448: 10 logic and timing checks, then 7 layout
       checks (DRC, LVS, routing among them), all passed
     - +0.178
     - 0
     - +0.091
     - not judged
     - 0
     - not judged
     - reset_crossings.rst
   * - E11
     - N2, the kit's extra DRC rules: 862 rules, 0 markers, 184 minutes beside S14
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - extra_rules.rst
   * - E12
     - M5, the kit's extra DRC rules: stopped after 10 minutes to leave
       memory for S14, no result
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - extra_rules.rst
   * - S14
     - clean clone of 858a9ad, make signoff --record: M5 and N2 rebuilt
       byte for byte, rovuma_bse_160, rovuma_bse and rovuma_bse_448
       SIGNOFF PASS, own checks and view checks passed
     - +0.268 ns (160), +0.178 ns (448)
     - 0
     - +0.254 / +0.095 ns (160)
     - not judged
     - 0
     - 2,380,746 (M5), 2,716,964 (N2)
     - reset_crossings.rst
   * - M6a
     - engine, routed, repaired, filled (make finish), RTL of commit
       3936a23 with the reset crossings bounded in func alone and
       rst_core_n's input delay on clk_core
     - +0.179
     - 0
     - +0.241 / +0.088
     - not judged
     - 0
     - 2,382,189
     - reset_order.rst
   * - N3a
     - derivative, routed, repaired, filled, the same RTL and constraints
     - +0.240
     - 0
     - +0.227 / +0.093
     - not judged
     - 0
     - not judged
     - reset_order.rst
   * - V7
     - M6a, rovuma_bse_160: slack, electrical and crossings checks passed
     - +0.180
     - 0
     - +0.064
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - V8
     - N3a, rovuma_bse_448: slack failed on hold in shift, clk_fab to
       clk_core reset crossing (-0.115 ns typical, -0.085 ns fast)
     - +0.240
     - 0
     - -0.173
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - V9
     - N3a, rovuma_bse_448: slack passed with the shift constraints'
       bound on the reset crossings
     - +0.240
     - 0
     - +0.093
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - V10
     - M6a, rovuma_bse: slack passed at 6.944 ns
     - +0.853
     - 0
     - +0.064
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - M6
     - engine, routed, repaired, filled (make finish) from commit 3936a23;
       final DEF md5 ff7fa57a
     - +0.353
     - 0
     - +0.246 / +0.092
     - not judged
     - 0
     - 2,381,291
     - reset_order.rst
   * - N3
     - derivative, routed, repaired, filled from commit 3936a23; final DEF
       md5 2efe8ecb
     - +0.252
     - 0
     - +0.213 / +0.094
     - not judged
     - 0
     - 2,714,520
     - reset_order.rst
   * - V11
     - M6, rovuma_bse_160: slack, electrical and crossings checks passed
     - +0.355
     - 0
     - +0.064
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - V12
     - N3, rovuma_bse_448: slack, electrical and crossings checks passed
     - +0.253
     - 0
     - +0.093
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - E13
     - M6 (a GDS built in the working tree from the same DEF), the kit's
       extra DRC rules: 862 rules, 0 markers, 168 minutes
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - reset_order.rst
   * - E14
     - N3, the kit's extra DRC rules: stopped after 25 minutes to leave
       memory for CI and S15, no result
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - S15
     - clean clone of 37ca697, make signoff --record: M6 and N3 rebuilt
       byte for byte; rovuma_bse_160 and rovuma_bse 28 checks passed,
       faults failed (clock_root_downsized no longer a fault), lock not
       compared; own checks and view checks of both levels passed; the
       derivative's sign-off stopped
     - +0.355 (160), +1.028 (144)
     - 0
     - +0.234 / +0.064 (160)
     - not judged
     - 0
     - 2,381,512 (M6)
     - reset_order.rst
   * - S15f
     - commit ba0656b on S15's engine build: lock and faults of
       rovuma_bse_160 and rovuma_bse, 3 of 3 and 14 of 14 each
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - reset_order.rst
   * - S15d
     - commit ba0656b on S15's derivative build, every check of
       rovuma_bse_448 with --record: SIGNOFF PASS, 30 checks, lock and
       faults 14 of 14 among them
     - +0.253
     - 0
     - +0.213 / +0.093
     - not judged
     - 0
     - 2,714,952 (N3)
     - reset_order.rst
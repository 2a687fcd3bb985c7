=========================
Rovuma-BSE specification
=========================

1 Design
========

Rovuma-BSE is the battery-cell string emulation engine of a battery-management
hardware-in-the-loop tester chip. It is hardened on IHP SG13G2 as one flat
macro, rovuma_bse, with a 144 MHz core clock (clk_core, 6.944 ns) and a 100 MHz
fabric clock (clk_fab) that is asynchronous to it. In every 5 us step (720 core
cycles) the engine updates 384 cell slots in six lanes, splits the load current
between the parallel strings, and streams the cell voltages and string totals to
the DAC channel sequencer. The 384 slots cover an 800 V pack of two parallel
192-cell strings (Rovuma-BSE requirements, Function).

The lane count LANES is a parameter of the RTL, accepted from 4 to 7. Every
lane holds 64 slots and owns one SRAM, so the block emulates 64 x LANES cells.
A lane never holds more than 64 slots, so a smaller LANES emulates a smaller pack
and never reaches into the curve table. Two macros are built from the one RTL.
The engine, rovuma_bse, has six lanes, the fewest that give the 384 slots
(section 2.1). Rovuma-BSE 448, the macro rovuma_bse_448 of release 3.0, has
seven lanes and 448 slots for testers of 1,000 V class packs, and runs at
160 MHz (section 21). Figures in sections 2 to 20 are given at six lanes.

The engine is signed off at the levels rovuma_bse_160 and rovuma_bse, its
two parts (section 20), and the derivative at the level rovuma_bse_448. Each
level has a limits file of its name. There are no partitions. Ports,
registers, packets and the ordering rules seen at the ports are specified in
the Rovuma-BSE interface.

2 Units
=======

The block contains the units below. Module names carry the prefix bse\_, one
module per file.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 40 12

   * - Unit
     - Module
     - Clock
     - Function
     - Cells (estimate)
   * - Host link
     - bse_host_link
     - clk_fab, clk_core
     - AXI4-Stream pin registers and skid buffers, two asynchronous FIFOs of
       16 words, reset crossing, packet-open flag and abort beat
     - 2,000
   * - Packet decoder
     - bse_decoder
     - clk_core
     - Packet parsing, configuration and status registers, readback
       responses, staged and committed load current and balancing bitmap
     - 2,500
   * - Sequencer
     - bse_sequencer
     - clk_core
     - Strobe edge detection, step phases, window, slot and cycle counters,
       overrun count, step number
     - 300
   * - Lane (LANES copies)
     - bse_lane
     - clk_core
     - SRAM access schedule, curve interpolation, cell state update, result
       register
     - 4,000 each
   * - Exchange network
     - bse_exchange
     - clk_core
     - Temperature permutation, masked reduction into string sums, string
       accumulators
     - 1,500
   * - String solver
     - bse_solver
     - clk_core
     - Current split between the parallel strings, broadcast register
     - 1,200
   * - DAC stream
     - bse_dac_stream
     - clk_core
     - Voltage gearbox, output FIFO, AXI4-Stream master, string totals
     - 1,000
   * - Wrappers
     - bse_sram, bse_clock_gate, bse_sync, bse_reset_sync
     -
     - SRAM macro, sg13g2_slgcp_1 clock gate, two-flop synchronizer, reset
       synchronizer with scan bypass
     -

The estimate totals about 32,500 cells at six lanes, close to the 31,000 of the
Rovuma-BSE requirements. The measured size, which replaces it, is given in
section 2.1.

2.1 Measured size
-----------------

The size of release 1.1 at six lanes is 81,000 synthesized cells, 94,867 cells
after placement and 103,152 cells in the routed design, without the six SRAMs
and without fill. The placed and routed counts include the 1,008 spare cells
of section 15.4, which are counted apart from the units. That is 2.6 times the
estimate of the Rovuma-BSE requirements after synthesis and 3.3 times once
routed, with or without the spare cells. Six lanes are still the fewest that
give the 384 slots (run T1), so the design is neither cut nor padded to meet
the estimate.

Release 1.3's layout L4, with the same RTL, has 99,446 routed cells without
the SRAMs and fill, 1,083 of them spare cells: 3.2 times the estimate once
routed. Its clock trees take 3,220 buffers and hold repair 757, against 4,960
and 3,967 in release 1.2 (section 17.3).

The counts below come from scripts/cell_count.py, which sorts the instances of
a flat netlist or a DEF by their name prefixes and cell masters, and lists the
spare cells as a kind of their own. It was run on the synthesized netlist of
the release 1.1 RTL and on the placed (before the clock tree) and routed
layouts of run P12, built from commit af65c34, from a build folder as below.

::

  python3 scripts/cell_count.py build/flow/synth/rovuma_bse.v \
      build/flow/3_4_place.def build/flow/final/rovuma_bse.def

Release 1.2 keeps the netlist and the placement up to the clock tree, and its
routed layout K8 has 104,126 cells, 974 more than run P12. The clock tree has
4,960 buffers (257 fewer), the clock gates 72 copies more, counted in their
units (design logic 76,257 against 76,200), and hold repair 3,967 buffers
(1,211 more); timing and slew repair take 36 cells fewer.

The lane figures are the smallest and largest of the six lanes, which are
equal after synthesis. Every flip-flop is one cell, and synthesis maps each to
sg13g2_dfrbpq, which the layout swaps for its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 11 10 12 12

   * - Unit
     - Estimate
     - Synthesized
     - Flip-flops
     - Placed
     - Routed
   * - Lane, each of u_lane[0] to u_lane[5]
     - 4,000
     - 9,961
     - 1,579
     - 9,400 to 9,448
     - 9,357 to 9,414
   * - Lane multiplier, in each lane
     -
     - 2,802
     - 178
     - 2,584 to 2,607
     - 2,555 to 2,596
   * - Interpolation multiplier, in each lane
     -
     - 2,156
     - 146
     - 1,981 to 2,016
     - 1,971 to 2,005
   * - Rest of each lane
     -
     - 5,003
     - 1,255
     - 4,806 to 4,848
     - 4,777 to 4,839
   * - Six lanes
     - 24,000
     - 59,766
     - 9,474
     - 56,556
     - 56,304
   * - Exchange network (u_exchange)
     - 1,500
     - 5,550
     - 1,085
     - 5,211
     - 5,198
   * - String solver (u_solver)
     - 1,200
     - 5,855
     - 693
     - 5,489
     - 5,428
   * - Packet decoder (u_decoder)
     - 2,500
     - 3,578
     - 1,202
     - 3,435
     - 3,423
   * - DAC stream (u_dac_stream)
     - 1,000
     - 3,069
     - 1,256
     - 2,950
     - 2,893
   * - Host link (u_host_link)
     - 2,000
     - 2,518
     - 1,323
     - 2,438
     - 2,416
   * - Sequencer (u_sequencer)
     - 300
     - 304
     - 80
     - 301
     - 301
   * - Core reset (u_core_reset) and top-level glue
     -
     - 360
     - 4
     - 259
     - 237
   * - Design logic
     - 32,500
     - 81,000
     - 15,117
     - 76,639
     - 76,200

The layout adds the cells below to the design logic. Fill is listed but is
not counted in the totals.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Cells added by the layout
     - Placed
     - Routed
   * - Spare cells (section 15.4), 72 of them flip-flops
     - 1,008
     - 1,008
   * - Port buffers
     - 157
     - 157
   * - Slew, capacitance and fanout buffers of placement repair
     - 5,565
     - 5,688
   * - Timing rebuffers
     - 4,278
     - 4,915
   * - Gates of logic cones rebuilt by timing repair
     - 2,318
     - 2,312
   * - Tie cells
     - 2,734
     - 2,734
   * - Scan enable tree
     - 2,162
     - 2,162
   * - Scan lockup latch and its tie
     - 2
     - 2
   * - Clock tree buffers
     - 0
     - 5,217
   * - Hold buffers
     - 4
     - 2,756
   * - Antenna diodes
     - 0
     - 1
   * - Tap cells
     - 0
     - 0
   * - Total with the design logic
     - 94,867
     - 103,152
   * - Total without the spare cells
     - 93,859
     - 102,144
   * - Fill cells (not counted)
     - 0
     - 202,854

The routed design has 2,670 cells more than release 1.0 (run R2), and the
placed design 1,225 more. The routed counts of both releases are compared
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells, routed unless named
     - Release 1.0 (run R2)
     - Release 1.1 (run P12)
     - Difference
   * - Design logic, synthesized
     - 80,876
     - 81,000
     - +124
   * - Design logic
     - 75,908
     - 76,200
     - +292
   * - Spare cells
     - 0
     - 1,008
     - +1,008
   * - Clock tree buffers
     - 4,190
     - 5,217
     - +1,027
   * - Hold buffers
     - 2,689
     - 2,756
     - +67
   * - Timing rebuffers
     - 4,712
     - 4,915
     - +203
   * - Slew, capacitance and fanout buffers
     - 5,604
     - 5,688
     - +84
   * - Other cells added by the layout
     - 7,379
     - 7,368
     - -11
   * - Total
     - 100,482
     - 103,152
     - +2,670

The differences have the causes below.

- Clock gates. The clock gating of section 7.3 adds six clock gates to each
  lane, so the design has 244 clock gates against 208 in release 1.0. With
  their enables a lane takes 24 more synthesized cells. The other units
  differ from release 1.0 by 22 synthesized cells or fewer, and the
  flip-flops are the same 15,117.
- Spare cells. The 1,008 spare cells are placed after the global placement
  and counted apart. They account for all but 217 of the difference after
  placement.
- Leaf buffers. The clock tree's sink clusters are driven by sg13g2_buf_4
  instead of sg13g2_buf_8 (section 17). On the same netlist this adds about
  935 clock tree buffers and removes about 619 hold buffers (run W3). The
  other 92 or so clock tree buffers come with the 36 new gated clocks and
  the 72 spare flops, which are sinks of the tree. Hold buffers are 67 more
  than in release 1.0 after the buf_4 leaves have taken about 619 off.
- Repair. The remaining 568 routed cells come from synthesis and repair of
  the changed netlist. The design logic has 292 cells more, because
  synthesis gives 124 more and repair removes 168 fewer, and repair adds 287
  more buffers and 11 fewer other cells.

The large shares have the causes below.

- Multipliers. The two multipliers take 4,958 of a lane's 9,961 cells. The
  kit has no full-adder or half-adder cell, so every bit of their carry-save
  trees is built from two XOR gates and about three AND-OR gates for the
  carry, some five cells where a full adder would be one. The carry network
  and the rounding shifter come on top.
- Registers. The design has 15,117 flip-flops, twice the 7,500 of the outline
  estimate in section 15.1, and each is a cell. A lane holds 1,579 of them,
  mostly the slot words in their capture and pipeline stages, the curve
  entries, the string-current copy, the bitmap latch and the SRAM pin
  registers. The 16-entry FIFOs of the DAC stream and the host link and the
  decoder's staged and committed bitmaps account for most of the flip-flops
  outside the lanes.
- The solver and the exchange network. The solver's multiplier and radix-4
  divider and the exchange network's four masked adder trees and 32-bit
  saturating accumulators are built from the same small gates as the
  multipliers, which puts the two units at 4.9 and 3.7 times their estimates.
- Placement repair. Placement replaces 4,361 cells of synthesis, buffers,
  inverters and the logic cones that timing repair rebuilds as 2,318 new
  gates, and adds 10,000 buffers for the ports and for slew, capacitance,
  fanout and setup. Each tie cell serves at most eight pins, so the unused
  asynchronous reset pins of the flip-flops and the SRAMs' BIST inputs take
  2,734 tie cells. The scan enable tree drives the scan enable of every
  flip-flop in clusters of at most eight.
- Clock tree. Leaf clusters hold at most eight sinks (section 17) and every
  gated clock has a tree of its own, so the 15,117 flip-flops, 72 spare
  flops, 244 clock gates and six SRAM clock pins take 5,217 buffers.
- Hold repair. Hold repair adds 2,756 buffers. In release 1.0 the worst hold
  paths at the fast corner ended at the SRAM input pins, which ask for more
  hold than a flip-flop does (run R2, worst paths).

3 Data formats
==============

The formats of the Rovuma-BSE requirements, Function, and the stored formats
derived from them are listed below. All values are integers in the units given.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Quantity
     - Bits
     - Sign
     - Unit
   * - Voltage (OCV, H, terminal voltage V)
     - 16
     - unsigned
     - 100 uV
   * - Current (load, string, cell)
     - 24
     - signed
     - 100 uA, positive for discharge
   * - Bleed current
     - 16
     - unsigned
     - 100 uA
   * - Resistance (R0, R1)
     - 16
     - unsigned
     - 2^-20 ohm (0.954 uohm, full scale 62.5 mohm)
   * - Charge Q28
     - 28
     - unsigned
     - 2^-28 of rated capacity
   * - Temperature T12
     - 12
     - signed
     - 1/16 C
   * - Stored charge Qx
     - 40
     - unsigned
     - 2^-40 of rated capacity (Q28 and 12 guard bits)
   * - Stored RC-branch voltage Vx
     - 24
     - signed
     - 100 uV / 256 = 0.391 uV (16 bits and 8 guard bits)
   * - Stored hysteresis Hx
     - 20
     - signed
     - 100 uV / 16 = 6.25 uV (16 bits and 4 guard bits)
   * - Stored temperature Tx
     - 24
     - signed
     - 2^-16 C (12 bits and 12 guard bits)
   * - Capacity coefficient kq
     - 16
     - unsigned
     - increment of Qx per current code, scaled by charge_shift (section 12.2)

A current code times a resistance code is 10^-4 x 2^-20 V. A shift by 20 puts
the product on the 100 uV grid, and a shift by 12 puts it on the Vx grid.

4 Memory map
============

Each lane owns one RM_IHPSG13_1P_256x64_c2_bm_bist (256 words of 64 bits, bit
mask per bit). Its BIST inputs are tied to 0 and A_DLY is tied to 1 inside
bse_sram. The word map is the same in every lane. Cell n of the pack lives in
lane n mod LANES at slot n div LANES, so the lanes retire LANES consecutive
cells at once.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 34 12 12

   * - Address
     - Bits
     - Field
     - Format
     - Engine
     - Host
   * - 2s (s = 0 to 63)
     - 39:0
     - Qx
     - unsigned 40, charge
     - writes
     - writes while stopped
   * - 2s
     - 63:40
     - Vx
     - signed 24, RC-branch voltage
     - writes
     - writes while stopped
   * - 2s + 1
     - 19:0
     - Hx
     - signed 20, hysteresis
     - writes
     - writes while stopped
   * - 2s + 1
     - 43:20
     - Tx
     - signed 24, temperature
     - writes
     - writes while stopped
   * - 2s + 1
     - 59:44
     - kq
     - unsigned 16, capacity coefficient
     - reads only
     - writes
   * - 2s + 1
     - 61:60
     - sn
     - string number 0 to 3
     - reads only
     - writes
   * - 2s + 1
     - 63:62
     - reserved
     - kept as written
     - never
     - writes while stopped
   * - 128 + 32b + k
     - 15:0
     - OCV
     - unsigned 16, 100 uV
     - reads only
     - writes
   * - 128 + 32b + k
     - 31:16
     - R0
     - unsigned 16, 2^-20 ohm
     - reads only
     - writes
   * - 128 + 32b + k
     - 47:32
     - R1
     - unsigned 16, 2^-20 ohm
     - reads only
     - writes
   * - 128 + 32b + k
     - 63:48
     - H
     - unsigned 16, 100 uV
     - reads only
     - writes

The curve entries are indexed by temperature bin b (0 to 3) and breakpoint k
(0 to 31). Breakpoint k sits at a charge of k/32 of rated capacity, and above
31/32 the curves hold the value of entry 31. The table is replicated in every
lane because each lane reads it for every cell. The host writes each lane's copy
with its own packet.

Every write carries the bit mask of its owner's fields. The engine writes word
2s with the full mask and word 2s+1 with mask bits 43:0 only. Host writes are
masked as given in the Rovuma-BSE interface, section 6, so that the host never
overwrites a state that the engine is integrating. SRAM contents are undefined
at power-up and are kept through every reset, so the host must write every slot
and curve entry before it first sets the run bit.

The global coefficients are configuration registers in bse_decoder (Rovuma-BSE
interface, section 5). The cells share one curve table, so these coefficients are
global too, and kq is the only parameter of a cell.

5 Rounding and saturation
=========================

Every product is rounded to nearest with ties away from zero and then saturated
to its destination format, and so is every sum that can leave its format. The
operators below are used in sections 6 and 9. Intermediate values are exact
integers of unbounded width, and only the operators named here bound them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Operator
     - Definition
   * - rnd(x, s)
     - x if s = 0, otherwise sign(x) x floor((abs(x) + 2^(s-1)) / 2^s)
   * - satN(x)
     - x clamped to the signed range [-2^(N-1), 2^(N-1) - 1]
   * - satuN(x)
     - x clamped to [0, 2^N - 1]
   * - floor16(x)
     - floor(x / 2^16), an arithmetic shift right by 16
   * - bitreverse16(n)
     - the 16 bits of n in reverse order (bit 0 becomes bit 15)

Shift amounts s are 5-bit register fields, 0 to 31. X[a:b] of a signed value is
its bits a down to b read as a signed number, which is floor(X / 2^b).

Slow states are updated with a dither. Each step has a number n, the value of
STEP_COUNT before the step increments it, so the first step after a core reset
has n = 0 and the count wraps at 16 bits. The step's dither is
d = bitreverse16(n), the same for every cell of the step. Every state increment
e in section 6 is an integer in units of 2^-16 of the stored state's LSB, and the
state moves by floor16(e + d). Products are still rounded to nearest, and only
this last truncation to the stored LSB is dithered.

6 Cell update
=============

Each cell is updated from its old words (Qx, Vx, Hx, Tx, kq, sn), the lane's copy
of the string currents I_s, the cell's bit b of the step's latched bitmap, and
the configuration registers. The RTL, the reference model and the testbench all
follow these equations bit for bit.

1. Cell current. Discharge is positive, so the bleed adds to the string current.

   ::

     Istr = I_s[sn]
     I    = sat24(Istr + (b ? bleed : 0))
     aI   = min(abs(I), 2^23 - 1)

2. Curve lookup. The bin is the number of thresholds at or below the
   temperature, with signed compares.

   ::

     Q28 = Qx[39:12]     k = Q28[27:23]     f = Q28[22:11]  (12 bits, unsigned)
     T12 = Tx[23:12]
     bin = (T12 >= th0) + (T12 >= th1) + (T12 >= th2)
     lo  = word 128 + 32 x bin + k
     hi  = word 128 + 32 x bin + min(k + 1, 31)

3. Interpolation, for F in OCV, R0, R1 and H.

   ::

     dF = hi.F - lo.F                       (17-bit signed)
     F  = satu16(lo.F + rnd(dF x f, 12))

4. Charge.

   ::

     e   = rnd(I x kq, charge_shift)
     Qx' = satu40(Qx - floor16(e + d))

5. RC branch.

   ::

     u   = sat24(rnd(I x R1, 12))
     dv  = u - Vx                           (25-bit signed)
     e   = rnd(dv x rc_factor, rc_shift)
     Vx' = sat24(Vx + floor16(e + d))

6. Hysteresis. The factor m is in units of 2^-23 (8,388,608 is 1.0), and the
   distance dh is saturated to 17 bits.

   ::

     m      = min(2^23, rnd(aI x hyst_rate, hyst_shift))
     target = -(H x 16) if I > 0,  +(H x 16) if I < 0,  Hx if I = 0
     dh     = sat17(target - Hx)
     e      = rnd(m x dh, 7)
     Hx'    = sat20(Hx + floor16(e + d))

7. Terminal voltage. It uses the old hysteresis and the new RC-branch voltage.

   ::

     IR0 = rnd(I x R0, 20)
     V   = satu16(OCV + Hx[19:4] - Vx'[23:8] - IR0)

8. Temperature. TL16 and TR16 are the T16 values of the same slot in the left
   and right neighbour lanes given by the adjacency map, taken from the old words
   of this step.

   ::

     IR0s      = sat17(IR0)
     W         = sat25(rnd(I x IR0s, 12))
     e_heat    = rnd(W x heat_coef, heat_shift)
     T16       = Tx[23:8]                   (signed 16, 1/256 C)
     ambient16 = ambient x 16
     e_cool    = rnd(sat17(T16 - ambient16) x cool_coef, cool_shift)
     e_coup    = rnd(sat17(TL16 + TR16 - 2 x T16) x couple_coef, couple_shift)
     Tx'       = sat24(Tx + floor16(e_heat - e_cool + e_coup + d))

9. Results. The lane exports V, the interpolated R0 and sn to the exchange
   network, writes Qx' and Vx' back to word 2s, and writes Hx' and Tx' back to
   word 2s+1 under mask bits 43:0.

7 Lane
======

7.1 SRAM schedule
-----------------

A free-running 3-bit window counter divides time into windows of eight cycles,
also while no step is in progress. Every cell gets one window of SRAM cycles, as
shown below. Several cells are in flight in one lane, because the curve reads of
a cell depend on its state and parameter words.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Window cycle
     - Access
   * - 0, 1
     - Read the state word and the second word of slot s
   * - 2, 3
     - Read the lower and upper curve entries of an earlier slot
   * - 4, 5
     - Write back word 2s and the state fields of word 2s+1 of an earlier slot
   * - 6
     - Host access (SRAM write or readback)
   * - 7
     - Host access

In window cycle 0 of sweep slot s every lane reads its slot s, so all lanes run
in lockstep. A slot is in flight from its read in cycle 0 until its write-back.
A host access to a word of a slot in flight waits until that slot has been
written back (Rovuma-BSE interface, section 8.2).

7.2 Multipliers
---------------

The fourteen products of section 6 are shared between two two-stage multipliers
in each lane, each with eight issue cycles per cell. Unsigned fields are
zero-extended and curve differences are 17 bits, so no operand wraps.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Multiplier
     - Operands
     - Products
   * - Lane multiplier
     - 25 x 17 signed
     - I x kq, I x R1, dv x rc_factor, aI x hyst_rate, m x dh, I x R0,
       I x IR0s, W x heat_coef
   * - Interpolation multiplier
     - 17 x 17 signed
     - dF x f for OCV, R0, R1 and H, the cooling product and the coupling
       product

The lane multiplier is fully used and the interpolation multiplier has two free
issue cycles per cell.

7.3 Clock gating
----------------

From release 1.1 the two multipliers of each lane, their operand registers,
the curve lookup registers and the SRAM address register are clocked through
bse_clock_gate, as every other lane register bank with an enable already was.
The gates open in every cycle whose loads are used, so the lane's results and
SRAM accesses and the block's outputs are those of release 1.0.

In release 1.0 these registers ran on the ungated clk_core tree. The sign-off
power report of the release 1.0 layout (run S5, 72.65 mW at the typical
corner on the workload) gives each flop on that tree about 8 uW and each
gated flop about 0.5 uW. Grouped by instance, it gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Flops on clk_core, release 1.0
     - Flops (6 lanes)
     - Flop power
   * - Lane multiplier pipeline
     - 1,068
     - 9.19 mW
   * - Interpolation multiplier pipeline
     - 876
     - 7.01 mW
   * - Other lane flops on the ungated clock (operand registers, curve
       lookup, SRAM address, counters and flags)
     - 696
     - 5.50 mW
   * - Gated lane flops
     - 6,834
     - 4.80 mW
   * - Ungated flops of the other units
     - about 190
     - about 1.1 mW

The ungated tree's 560 leaf buffers, about 18 uW each, take a further 10 mW,
mostly to feed these flops, and the multipliers' logic takes 12.1 mW. In the
workload a step comes about every 1,890 core cycles and a lane is busy for
about 552 of them (64 slots of 8 cycles and the pipeline drain), so in
release 1.0 the multipliers and their operand registers were clocked, and
their logic toggled, for about 70% of the time with no cell in flight.

The gated register groups are listed below. Here active is the OR of the
five cell_valid bits, phase[k] is 1 in window cycle k, and write_now and
read_now are the write and read issued to the SRAM pin registers in that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 24 26

   * - Registers
     - Gate
     - Enable
     - Cycles that load
   * - lane_a, lane_b, lane_shift and the three stages of lane_multiplier
     - lane_multiply_gate
     - active
     - Every cycle while active
   * - interpolation_a, interpolation_b, interpolation_shift
     - interpolation_load_gate
     - active & ~(phase[2] | phase[5])
     - Window cycles 6, 7, 0, 1, 3 and 4 while active
   * - Product stage of interpolation_multiplier (product_sum,
       product_carry, product_shift)
     - interpolation_product_gate
     - active & ~(phase[3] | phase[6])
     - Window cycles 7, 0, 1, 2, 4 and 5 while active
   * - Sum stage of interpolation_multiplier (sum, sum_shift)
     - interpolation_sum_gate
     - active & ~(phase[4] | phase[7])
     - Window cycles 0, 1, 2, 3, 5 and 6 while active
   * - Rounding stage of interpolation_multiplier (rounded)
     - interpolation_rounded_gate
     - active & ~(phase[5] | phase[0])
     - Window cycles 1, 2, 3, 4, 6 and 7 while active
   * - curve_bin, curve_point
     - window1_gate
     - phase[1] & active
     - Window cycle 1 while active
   * - memory_address
     - address_gate
     - write_now | read_now
     - Every cycle that issues an SRAM access

bse_multiplier takes one clock for each of its three stages (product_clk,
sum_clk, rounded_clk). The lane multiplier gets lane_multiply_clock on all
three. Each new gate has its test enable on scan_en, so shift mode clocks
every flop (section 14).

The SRAM was already enabled only in cycles that read or write. memory_enable,
the A_MEN pin register, is loaded with write_now | read_now, and A_REN and
A_WEN follow read_now and write_now.

The enables cover every load whose value is used. Cycle 0 of cell n is the
window cycle 0 with slot_start in which its state word is read, and cycle c
is c cycles later. The loads of cell n in each multiplier are given below,
with the cycles in which a register reads the results. A result read in
cycle t was in the operand registers in cycle t - 3, so the chain loads the
operands in cycle t - 4 and the three stages in cycles t - 3 to t - 1.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Multiplier
     - Operands loaded in cycle
     - Result read in cycle
   * - Interpolation
     - 14 (R0), 15 (R1), 16 (OCV), 17 (H), 27 (cooling), 28 (coupling)
     - 18, 19, 20, 21, 31, 32
   * - Lane
     - 17 (aI x hyst_rate), 18 (I x R0), 19 (I x R1), 21 (m x dh),
       22 (I x kq), 23 (dv x rc_factor), 24 (I x IR0s), 28 (W x heat_coef)
     - 21, 22, 23, 25, 26, 27, 28, 32

1. cell_valid[k] holds cell n in cycles 8k + 1 to 8k + 8, so active is 1
   in cycles 1 to 40 of every cell, whatever the cells before and after it
   do. A core reset clears cell_valid, and no register reads a result of a
   cut cell after it.
2. Every load of the two chains of cell n falls in cycles 14 to 31, inside
   cycles 1 to 40. The first cell after an idle period therefore has its
   whole chain clocked, 13 cycles after the gates open, and the last cell's
   last result, read in cycle 32, is loaded in cycle 31, while active stays
   1 until cycle 40. By induction on the cycle, each such load takes the
   same inputs as in release 1.0, because the operands come from registers
   that this change leaves alone (curve, state and temperature stages,
   neighbour temperatures, current, drop_limited and the configuration
   registers) or from results of the same cell read in the cycles listed.
3. interpolation_result is read only in window cycles 2 (resistance and
   lane_b), 3 (lane_b), 4 (terminal_partial), 5 (lane_b through the
   hysteresis step), 7 (temperature_partial) and 0 (temperature_sum into
   second_result). A result read in window cycle v needs the operand
   registers in v - 4, the product stage in v - 3, the sum stage in v - 2
   and the rounding stage in v - 1, and these are the window cycles that
   the four interpolation enables keep. The operand loads of window cycles
   2 and 5 would reach interpolation_result in window cycles 6 and 1, where
   nothing reads it.
4. Outside these cycles the gated registers hold older values, which reach
   only registers that are loaded again before their next use, and the lane
   outputs res_v and res_r0, which the exchange network takes only with
   res_valid.
5. curve_bin and curve_point reach only the SRAM address of window cycles 2
   and 3, which the SRAM takes only when cell_valid[1] is 1 in that cycle.
   cell_valid changes only at the end of window cycle 0 or at a core reset,
   which clears it, so active was 1 in the window cycle 1 before.
6. The SRAM takes its address only in a cycle with A_MEN at 1, and
   memory_enable is loaded with write_now | read_now on the same edge as
   memory_address. During a core reset memory_enable is forced to 0, and
   the address is then not used.

8 Exchange network
==================

The exchange network takes the LANES results of a slot row into a spine input
register. Each of the four strings has its own masked adder tree, which sums the
voltages of the row's cells with sn equal to that string in one cycle and their
resistances in the next. Each tree feeds its string's accumulator, which adds one
reduced word per cycle in a single-cycle loop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Rule
   * - Vacc_s
     - Vacc_s + sum of V over the row's cells with sn = s, 32-bit unsigned,
       saturating at 2^32 - 1
   * - Racc_s
     - Racc_s + sum of R0 over those cells, 32-bit unsigned, saturating
   * - Clear
     - At the start of every sweep
   * - Latency
     - The last word of a row reaches its accumulator at most 6 cycles after
       the lanes' result register (planned at 5: result register, spine input
       register, 6:3 stage, 3:1 stage, accumulator)

After the sweep the accumulators hold VSUM_s and RSUM_s of that step, which the
next step's solve uses. The same network returns to each lane the T16 values of
its two neighbour lanes in the same slot row, as the adjacency registers select.
A thermal group is therefore one slot row. The neighbour values reach the lane
exactly two cycles after the lane presents its own.

In simulation the exchange network asserts that all lanes present their results
in the same cycle and that each row reaches its accumulator within the latency
above. These assertions are held off until the core reset has acted, because a
simulation from random start values has no defined lane state before it.
Assertions are not synthesized, and holding them off changes no netlist.

9 String solver
===============

The solver treats the active strings as parallel branches, each with an
open-circuit sum E_s = V_s + I_s x R_s and a series resistance R_s, where I_s is
the string current that produced V_s. It runs at every step start on VSUM_s and
RSUM_s of the previous completed sweep (0 after a core reset), the previous
broadcast currents Iprev_s (0 after a core reset), the latched load current
Iload and the STRINGS register.

::

  R_s      = min(RSUM_s, 2^24 - 1)
  V_s      = min(VSUM_s, 2^24 - 1)
  active_s = (s < min(STRINGS, 4)) and (R_s != 0)
  G_s      = min(2^32 - 1, floor(2^40 / R_s))
  E_s      = V_s + rnd(Iprev_s x R_s, 20)
  N        = sum over active s of E_s x G_s  -  Iload x 2^20
  D        = sum over active s of G_s
  Vb       = sat32(sign(N) x floor((2 x abs(N) + D) / (2 x D)))
  I_s      = active_s ? sat24(rnd((E_s - Vb) x G_s, 20)) : 0

If no string is active, every I_s is 0. G_s is in units of 2^-20 S, and Vb in
100 uV. The solver has one multiplier and one sequential divider that retires two
quotient bits a cycle. Four strings take five divisions (four conductances and
the bus voltage) of at most 16 cycles each, so the solve fits its 100 cycles.
The string currents go to a broadcast register in the spine (STRING_CURRENT0 to
3) and from there to a copy register in every lane.

The first step after a core reset has no active string, because its sums are 0,
so every cell of that step carries its bleed current alone.

10 Step schedule
================

A step starts on a rising edge of step_strobe under the conditions of the
Rovuma-BSE interface, section 7. The sequencer latches the committed load current
and balancing bitmap and fixes the step number, runs the solver, broadcasts the
string currents, sweeps the 64 slots in all lanes in lockstep, waits for the
last results to reach the accumulators, and sends the two string-total beats.
The cycle budget of one step is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Phase
     - Cycles
     - Cumulative
   * - Strobe sample, latch of load current, bitmap and step number
     - 2
     - 2
   * - Solve for up to four strings
     - 100 at most
     - 102
   * - Broadcast to the lanes
     - 2
     - 104
   * - Sweep, 64 slots of 8 cycles
     - 512
     - 616
   * - Lane pipeline drain
     - 32 at most
     - 648
   * - Reduction into the accumulators
     - 6 at most
     - 654
   * - String-total beats to the DAC port
     - 6 at most
     - 660

The step needs at most 660 of its 720 cycles, which leaves a margin of at least
60 cycles (8.3%). The window counter runs freely, so the sweep begins at the
first window cycle 0 after the broadcast, up to 7 cycles later. The solve's
allowance of 100 cycles includes that wait.

The step time is measured at the ports as step_cycles, the number of clk_core
cycles from the edge at which the step_strobe pin register captures the rising
strobe to the edge at which the step's last DAC beat is accepted with dac_tready
held high. It must not exceed 720. The throughput figure slots_per_step is the
number of cell voltages delivered in one step, the smallest over a run, and must
be 64 x LANES (384 at six lanes, 448 at seven). The testbench's sustained workload run prints
both figures.

11 DAC frame
============

Each step sends one frame on the dac\_ port, a 64-bit AXI4-Stream on clk_core.
The beats of a frame are listed below, in order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Content
   * - m = 0 to 16 x LANES - 1
     - Cell voltages V of cells 4m (bits 15:0), 4m+1 (31:16), 4m+2 (47:32)
       and 4m+3 (63:48)
   * - Total beat A
     - total_0 in bits 31:0, total_1 in bits 63:32
   * - Total beat B
     - total_2 in bits 31:0, total_3 in bits 63:32, with dac_tlast

A frame has 16 x LANES + 2 beats (98 at six lanes, 114 at seven), and
dac_tlast is set on total beat B only. Each 32-bit total has the fields
below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 23:0
     - min(VSUM_s, 2^24 - 1)
   * - 24
     - String s was active in this step's solve
   * - 25
     - VSUM_s saturated (VSUM_s >= 2^24)
   * - 26
     - Frame truncated (a voltage beat of this step was dropped)
   * - 31:27
     - 0

The output FIFO has 16 entries, two of which are kept for the total beats. The
engine cannot stop within a step, so a voltage beat that finds no room is
dropped instead of waiting. The drop and frame rules are given in the Rovuma-BSE
interface, section 8.9.

In simulation the DAC stream asserts that it never writes a full FIFO and never
writes a total beat and a voltage beat in the same cycle. As in the exchange
network, these assertions are held off until the core reset has acted, and
holding them off changes no netlist.

12 Slow-state resolution
========================

12.1 What the dither gives
--------------------------

A 5 us step moves the slow states by very little. The guard bits of section 3
hold the increments that the 128 bits of a slot allow, and the dither of section
5 carries the part of an increment below the stored LSB. Over any 65,536
consecutive steps (0.328 s) without a core reset between them, the dither takes
every value from 0 to 65,535 once. A constant increment e then moves the state
by exactly e stored LSB over that period, an average of e / 2^16 a step. The
slowest rate that each state follows on average is therefore one unit of e,
2^-16 of its stored LSB per step, and every rate is followed in multiples of
that unit.

Two errors remain. In one step the move differs from e / 2^16 by less than one
stored LSB. Over a run of n consecutive steps at a constant increment, the sum
of the moves differs from n x e / 2^16 by less than 5.45 stored LSB (worst at
e mod 2^16 = 21,845), and by 0 when n is a multiple of 65,536. The bound was
found by evaluating the dither sequence for every value of e mod 2^16 and every
run length. It is below one LSB of every format of the Rovuma-BSE requirements
and is the tolerance against the exact sum of the increments.

The slowest average rates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - State
     - Stored LSB
     - Slowest average rate (2^-16 LSB per step)
   * - Charge Qx
     - 2^-40 of capacity
     - 2^-56 of capacity per step (0.5 uA on a 50 Ah cell, below the 100 uA
       current code)
   * - RC-branch voltage Vx
     - 0.391 uV
     - 1.19 uV/s
   * - Hysteresis Hx
     - 6.25 uV
     - 19.1 uV/s, but see section 12.4
   * - Temperature Tx
     - 2^-16 C
     - 4.66e-5 C/s (0.168 C/h)

The sections below derive, for each state, the smallest rate that moves it at
all, with the dither and with the guard bits alone. The column for the guard bits
alone assumes each step's increment rounded to nearest at the stored LSB, which
moves the state only at half an LSB a step. It shows what the dither adds and is
not a mode of the block.

12.2 Charge
-----------

A step at a C-rate r moves the charge by r x 5 us / 3600 s of capacity, which is
1,527 r stored LSB (0.373 r of a Q28 LSB). With capacity C in Ah, a current code
must move Qx by 10,008 / C units of 2^-16 LSB, so

::

  kq / 2^charge_shift = 10,008 / C

For a 50 Ah cell this is 200.16, for example kq = 51,241 with charge_shift = 8.
At that shift kq keeps at least 15 significant bits for cells from 39.1 Ah to
78.2 Ah, so a pack with a spread of capacities shares one shift.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - 50 Ah cell
     - Smallest current that moves Qx
     - C-rate
   * - Q28 alone (no guard bits)
     - 67 A
     - 1.34C
   * - Guard bits alone
     - 16.4 mA (164 codes)
     - 3.3e-4 C
   * - With the dither
     - 100 uA (1 code, e = 200)
     - 2e-6 C

With the dither every nonzero current code moves the charge on average. The
rounding of e costs at most 0.5 unit a step, which is 0.25% of the increment at
one code and less at larger currents. The charge is limited by the 100 uA
current code and the 16-bit kq, not by its stored width.

12.3 RC-branch voltage
----------------------

The per-step factor of the RC branch is a = rc_factor / 2^(rc_shift + 16), and
its time constant is tau = 5 us / a. A 10 s branch takes, for example,
rc_factor = 34,360 with rc_shift = 20. The state moves at all only while
abs(dv) x rc_factor / 2^rc_shift is at least 0.5, so at a distance D from its
target the longest time constant that still moves it is

::

  with the dither      tau_max = 5 us x 2^17 x D / 0.391 uV = 1.68e6 s/V x D
  guard bits alone     tau_max = 5 us x 2 x D / 0.391 uV    = 25.6 s/V x D

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Distance D
     - With the dither
     - Guard bits alone
     - 16 bits alone
   * - 100 mV
     - 167,772 s (46.6 h)
     - 2.56 s
     - 10 ms
   * - 10 mV
     - 16,777 s
     - 0.256 s
     - 1 ms
   * - 1 mV
     - 1,678 s
     - 25.6 ms
     - 0.1 ms
   * - 100 uV
     - 168 s
     - 2.56 ms
     - 10 us

A 10 s branch therefore follows its target to within 6.0 uV with the dither. With
the guard bits alone it would not move at all within 391 mV of its target.

12.4 Hysteresis
---------------

The hysteresis moves by the fraction m / 2^23 of its distance to the bound in
each step, and m is an integer from 0 to 2^23. With the dither e = rnd(m x dh, 7)
is nonzero once m x dh reaches 64, so at m = 1 the state moves at every distance
of 64 stored LSB (0.4 mV) or more. The smallest nonzero m gives a per-step
fraction of 2^-23, a time constant of 2^23 steps (41.9 s) at the current in
question. Small m are coarse: a time constant of 10 s at 1C needs m = 4.19 and
gets m = 4 (10.5 s), so the relative resolution of the constant is 1/m.

.. list-table::
   :header-rows: 1
   :widths: 25 38 37

   * - Distance to the bound
     - Longest time constant, with the dither
     - Longest time constant, guard bits alone
   * - 30 mV
     - 41.9 s (m = 1)
     - 48 ms (m = 874)
   * - 1 mV
     - 41.9 s (m = 1)
     - 1.6 ms (m = 26,214)

A current whose aI x hyst_rate / 2^hyst_shift is below 0.5 gives m = 0 and the
hysteresis holds its value. A hysteresis that relaxes more slowly than 41.9 s
at the applied current cannot be represented, and distances beyond 0.41 V
(65,535 stored LSB) act as 0.41 V.

12.5 Temperature
----------------

The temperature follows every average rate of 2^-32 C per step (4.66e-5 C/s)
or more with the dither. With the guard bits alone it would need 2^-17 C per
step (1.53 C/s), and with the 12-bit format alone 1/32 C per step. A cell heating
at 1 C per minute gives e = 358 per step and follows it exactly on average.

For a cell of heat capacity C_th in J/K the heating coefficient is
heat_coef / 2^heat_shift = 0.880 / C_th, because W is in units of 40.96 uW. The
cooling and coupling terms see the temperature at 1/256 C (T16), so differences
below 1/256 C do not drive them. At a temperature difference dT the longest
cooling time constant that still moves the state is

::

  with the dither      tau_max = 5 us x 2^25 x 256 x dT = 42,950 s/C x dT
  guard bits alone     tau_max = 5 us x 2^17 x dT       = 0.655 s/C x dT

12.6 Limitations
----------------

The formats of the Rovuma-BSE requirements, the 128 bits of a slot and the
17-bit operand of the lane multiplier set the limits below. They are limitations
of these formats, not rounding errors of the block.

- A rate whose increment e rounds to 0, below half of 2^-16 stored LSB a step,
  averages to zero. Rates above it are followed in multiples of 2^-16 stored LSB
  a step.
- The dither adds an error of up to one stored LSB in a single step and less
  than 5.45 stored LSB over any run at a constant increment.
- The charge resolves currents of one 100 uA code and kq to 16 bits.
- The hysteresis factor has a resolution of 2^-23 per step, so the hysteresis
  relaxes with a time constant of at most 41.9 s at the applied current, or not
  at all, and its distance to the bound is taken to at most 0.41 V.
- The cooling and coupling terms do not see temperature differences below
  1/256 C.

13 Clocks and resets
====================

The block has two clocks and two resets, listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Port
     - Kind
     - Period or use
   * - clk_core
     - Clock
     - 6.25 ns (160 MHz part) or 6.944 ns (144 MHz part) in func, 40 ns in
       shift
   * - clk_fab
     - Clock
     - 10 ns in func, 40 ns in shift, asynchronous to clk_core
   * - rst_core_n
     - Reset, active low
     - Asynchronous input, synchronized in clk_fab, where it closes the host
       port, and from there in clk_core. Synchronous reset of the core domain
       and of the host link's clk_fab side
   * - rst_fab_n
     - Reset, active low
     - Asynchronous input, synchronized at assertion and release in clk_fab,
       and from there in clk_core

The only crossings are the two host FIFOs, whose Gray-coded pointers pass through
bse_sync, and the resets. Both reset ports enter through clk_fab, so the host port
is closed before any logic behind it is reset, and the port opens again only after
clk_fab has seen the clk_core side of the link leave reset. The reset signals
derived from the ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Signal
     - Clock
     - Source and use
   * - fab_rst_n
     - clk_fab
     - rst_fab_n through bse_reset_sync, asserted and released at clk_fab
       edges. Clears every clk_fab register of the host link that has a reset,
       the pin registers and the packet-open flag among them
   * - core_sync_fab_n
     - clk_fab
     - rst_core_n through bse_sync. Data of every clk_fab register that acts
       on a core reset (discard flag, abort flag, transmit pin and skid valid
       flags, the transmit pin register's gate enable), and the input of
       core_rst_early_n
   * - fab_link_rst_n
     - clk_fab
     - fab_rst_n and core_sync_fab_n, or rst_core_n in shift mode. Clears
       host_in_tready's pin register, the receive skid count and the pointers
       of the fab sides of both FIFOs
   * - core_rst_early_n
     - clk_core
     - core_sync_fab_n through bse_sync. Forces the SRAM enable pin registers
       (men, wen, ren) to 0
   * - core_rst_n
     - clk_core
     - core_rst_early_n delayed by one cycle. Synchronous reset of every other
       core register that needs one
   * - link_open_core
     - clk_core
     - core_rst_early_n and fab_rst_n through bse_sync. Handshake gate of the
       receive FIFO's read side (read_valid)
   * - link_rst_n
     - clk_core
     - link_open_core delayed by one cycle. Resets the core sides of both
       FIFOs, the packet parser and the response generator
   * - link_seen_fab_n
     - clk_fab
     - link_rst_n through bse_sync. With core_sync_fab_n, the handshake gate
       of the fab sides of both FIFOs (write_ready, read_valid) and the data
       of host_in_tready's pin register

Every reset reaches a clock through two flops of that clock, so every register,
gate enable and pin register that acts on a reset sees it at a clock edge, and
the clears change their registers just after an edge. The crossings from
core_sync_fab_n, fab_rst_n and link_rst_n into the next synchronizer are bounded
at 3.0 ns in the constraints, so a reset reaches clk_core less than one cycle
after a write pointer that it clears, and the receive FIFO's read gating takes
the reset first. scan_mode reaches only the clears, through bse_reset_sync
and fab_link_rst_n, which pass the tester-held resets in shift mode.

The FIFO pointers cross through bse_sync, two flops without reset. The receive
FIFO's write pointer takes one more clk_core stage, which the read side's reset
clears, so after a reset the read side takes the pointer one edge after its
release. The other three pointer crossings have two stages.

No core register has an asynchronous reset. The SRAM enables are cleared one
edge before any register that feeds an SRAM pin changes, so an access is either
whole or absent. The SRAM pin registers (address, data, mask, enables) have no
reset of their own, and datapath registers that need no reset have none. The
outcome of each reset at the ports and its minimum length are given in the
Rovuma-BSE interface, section 9.

14 Modes and scan
=================

The block has two modes, func and shift. In func, scan_mode and scan_en are 0.
In shift both are 1, both clocks run at 25 MHz (40 ns), and the eight chains
shift from scan_in[7:0] to scan_out[7:0].

Every flop is a scan flop (sg13g2_sdfrbpq_1), and the flops are stitched into
eight chains of nearly equal length, about 940 flops each at the estimate, by
location after the first global placement. The RTL ties scan_out to 0, and the
chains exist only in the layout. Where a chain passes from one clock to the
other it goes through a lockup latch, and no chain ends on the first stage of a
synchronizer. scan_en is driven through a buffer tree.

Register banks with an enable, eight bits wide or more, and from release 2.0
the host-written ADJ_l, CHARGE and STRINGS registers and the lanes' copies of
AMBIENT, are clocked through bse_clock_gate (sg13g2_slgcp_1) with its test
enable on scan_en, so every gated clock runs during shift. bse_reset_sync passes its raw reset input to its output
while scan_mode is 1, and the tester holds both resets high during shift, so
shift never resets a flop. The core reset acts through the flops' data inputs,
so it has no effect during shift either.

15 Floorplan
============

15.1 Outline
------------

The outline is a rectangle of width 1.3 times its height at 46% starting
utilization, where utilization is the scan netlist's cell area plus the six
SRAMs over the core. The estimate below set the trial outline. The outline was
recomputed from the measured area at RTL freeze and is now fixed, as given
after the estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Item
     - Count
     - Area (um2)
   * - SRAM macros (784.48 x 118.78 um)
     - 6
     - 559,080
   * - Scan flip-flops (sg13g2_sdfrbpq_1, 63.5 um2)
     - 7,500
     - 476,000
   * - Other cells (about 11 um2, SRAM hold buffers included)
     - 23,500
     - 258,500
   * - Total
     -
     - 1,293,600
   * - Core at 46%
     -
     - 2,812,174

With W = 1.3 H the core is 1,912.0 x 1,470.8 um.

The measured design at RTL freeze is 2.6 times the estimate in cells, so the
trial outline was 77% full and the clock tree could not be legalized on it.
The fixed outline is derived from the measured area in the table below.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Value
   * - Scan netlist cells, every flop counted as its scan twin
     - 1,609,073 um2
   * - SRAM macros
     - 559,083 um2
   * - Total
     - 2,168,156 um2
   * - Core at 46%, W = 1.3 H, on whole rows and sites
     - 2,476.80 x 1,905.12 um (4,718,601 um2, 45.9%)
   * - Margin to the die for the supply ring
     - 29.28 um (x), 22.68 um (y)
   * - Die
     - 2,535.36 x 1,950.48 um
   * - Spine between the columns' keep-outs
     - 867.8 um

15.2 Tiles and spine
--------------------

The lanes sit in two columns of three tiles, lanes 0 to 2 on the west and 3 to
5 on the east, from north to south, with a central spine between the columns.
Each tile has its SRAM strip at the top, pin edge facing south into the lane's
logic band below it. The macro's signal pins are on its south edge in R0. The
west column uses R0 and the east column MY, so both columns keep their pins
south, and each lane's datapath sits at the spine end of its band. The spine holds the
sequencer, the exchange network and accumulators, the solver and the decoder,
and carries the clock root. The host link's port registers sit at the west
end of lane 1's band, next to the west pins, and its two FIFOs in the spine,
since they would take a third of a band. The output stage of the DAC stream
sits at the east end of lane 4's band and the rest of the DAC stream in the
spine.

::

   north
   +------------------------+--------+------------------------+
   | SRAM 0 (R0)            |        | SRAM 3 (MY)            |
   | lane 0                 |        | lane 3                 |
   +------------------------+        +------------------------+
   | SRAM 1 (R0)            |        | SRAM 4 (MY)            |
   | host link | lane 1     | spine  | lane 4 | DAC stream    |
   +------------------------+        +------------------------+
   | SRAM 2 (R0)            |        | SRAM 5 (MY)            |
   | lane 2                 |        | lane 5                 |
   +------------------------+--------+------------------------+
   south (clk_core, rst_core_n and scan pins at the spine)

Each SRAM has a keep-out of 20 um on its pin edge and 10 um on the other three
edges. The DOUT capture flops and the input hold buffers of each SRAM (about two
delay cells on each of its 139 input pins) are placed along its pin edge. The
sizes at the estimated outline are derived below.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Size
     - Value
     - Derivation
   * - Column width
     - 804.5 um
     - 784.48 + 2 x 10
   * - Spine width
     - 303.1 um
     - 1,912.0 - 2 x 804.5
   * - Tile height
     - 490.3 um
     - 1,470.8 / 3
   * - SRAM row with keep-outs
     - 148.8 um
     - 118.78 + 20 + 10
   * - Lane band
     - 784.5 x 341.5 um
     - 490.3 - 148.8 high
   * - Standard-cell density outside the SRAM rows
     - 35%
     - 734,520 / (2,812,174 - 6 x 804.5 x 148.8)

The spine width moves by 5.4 um for each 1% of standard-cell area. It must be at
least 250 um, because the vertical traffic between the rows runs in the spine
while the SRAM strips block Metal1 to Metal4. At 250 um the spine has about
1,190 vertical tracks on Metal2 and Metal4 (0.42 um pitch). The floor holds while
the standard-cell area stays above 90.4% of the estimate (663,700 um2). If the
outline fixed at RTL freeze gives a narrower spine, the decoder moves into a lane
band and the corner lanes' buses route over the SRAMs on TopMetal1.

15.3 Pins
---------

Pins are placed on the edges below. West and east pins are on Metal3 and south
pins on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Position
   * - West
     - host_in\_*, host_out\_*, step_strobe, clk_fab, rst_fab_n
     - Beside lane 1's band
   * - East
     - dac\_*
     - Beside lane 4's band
   * - South
     - clk_core, rst_core_n, scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - Within the spine

15.4 Spare cells
----------------

Release 1.1 places clusters of spare cells in every unit's region, so that a
later fix can be made in the metal layers alone. From release 1.3 there are
19 clusters of 57 cells, 1,083 cells in all, about 1% of the cells without
SRAMs and fill. The gates are all cells that synthesis may use,
and the flip-flop is the scan flop of every register of the design. One
cluster holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 38

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - Inverter
     - sg13g2_inv_1
     - 10
     - 0
   * - NAND
     - sg13g2_nand2_1
     - 8
     - 0
   * - NOR
     - sg13g2_nor2_1
     - 8
     - 1
   * - Multiplexer
     - sg13g2_mux2_1
     - 4
     - 0
   * - AND-OR
     - sg13g2_a21o_1
     - 4
     - 1
   * - XOR
     - sg13g2_xor2_1
     - 2
     - 0
   * - Buffer
     - sg13g2_buf_2
     - 4
     - 1
   * - Scan flip-flop
     - sg13g2_sdfrbpq_1
     - 4
     - 0 on D, SCD and SCE, 1 on RESET_B
   * - Clock gate
     - sg13g2_slgcp_1
     - 1
     - 0 on GATE, SCE on a scan enable net, CLK on the clock tree
   * - Tie low
     - sg13g2_tielo
     - 7
     -
   * - Tie high
     - sg13g2_tiehi
     - 5
     -

Each input is tied to the level at which the slow Liberty gives its cell
the least leakage. RESET_B is held high, as on every flop of the design,
whose core reset acts through D. A tie cell drives at most eight inputs,
which is the kit's fanout limit, and every cluster holds both kinds, so a fix
finds either constant close by. The clusters are spread over the regions of
the floorplan as below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Region
     - Clusters
     - Cells
     - Clock of the spare flops
   * - Lane bands 0 to 5
     - 2 each
     - 684
     - The lane's step input gate (current_gate), clk_core
   * - Spine
     - 4
     - 228
     - DAC stream skid stage, exchange snapshot and solver string current
       gates, clk_core
   * - Host link, by the west pins
     - 1
     - 57
     - Output skid stage gate (out_skid_gate), clk_fab
   * - DAC stream, by the east pins
     - 1
     - 57
     - Output skid stage gate (skid_gate), clk_core
   * - Receive FIFO's storage, at the south end of the spine
     - 1
     - 57
     - Gate of the FIFO's entry 14 (rx_fifo storage[14] entry_gate),
       clk_fab
   * - Total
     - 19
     - 1,083
     -

The clusters are added after the global placement with the chains in, and
the detailed placement legalizes them with the other cells. The flow finds
each site from the database. A lane band or the spine is divided along its
longer side into shares of equal numbers of the unit's placed cells, and
each cluster is aimed at the middle of its share, so the spares follow the
logic. The cluster then takes the least filled 40 um window within 120 um
of that point inside the region. The host link and the DAC stream have one
cluster each, at the middle of their port cells. The receive FIFO's cluster
is aimed at the median place of the registers behind the FIFO's entry gates,
which the host link loads on clk_fab. The flop clocks in the table above are
those of layout L4, release 1.3's layout; the flow lists every spare cell
with its clock net and place (reports/spares.rpt of the build), and the
clusters' sites are given in the Rovuma-BSE integration notes, section 11.

The spare flops are created after the scan stitch, so no chain passes
through them, and their SCE and SCD are tied low. Each one is clocked from
a gated clock that is enabled once a step or less often, or only under
back-pressure, and the flow takes the gate of the region's own clock whose
net comes nearest the cluster. The spare flops are therefore sinks of the
clock tree, balanced with the other registers, and their clock pins toggle
only with those rare enables. A tied clock pin was rejected, because the
flop would be an unclocked register in every timing check, and a fix would
have to bring it a clock off the balanced tree. From release 1.2 each clock
gate is copied for every region of its registers (section 17.1), and a spare
flop hangs on the copy of its gate for its own region.

From release 1.3 every cluster also holds a spare clock gate, whose GATE is
tied low and whose GCLK is left open. Its SCE is on the scan enable net of
the nearest clock gate of the design whose net has a load to spare, so that a
flop moved behind it still shifts in scan mode. Its CLK hangs on a middle
buffer of the free registers of the cluster's region (section 17.1), in place
of a leaf, so it runs on the ungated clock of its region at the level of the
leaves. The spare gates of the 17 clusters in the lane bands, the spine and by
the DAC pins are on clk_core. The host link's cluster by the west pins, whose
flops serve clk_fab logic, and the receive FIFO's cluster have theirs on
clk_fab. Unused, the spare gates' clock inputs are the only spare pins that
toggle in every cycle, and the spare flops toggle only with their rare
gates.

A fix uses the spare cells as below, by changes of the metal layers alone.

- A gate, inverter, multiplexer or buffer is rewired from its tie nets to the
  fix's nets, and its output is routed to its loads.
- A flop that loads on its own gate's enable keeps its clock pin. A flop that
  needs another enable is moved to the cluster's spare gate, and the spare
  gate's GATE is moved from its tie to that enable.
- A flop that must load in every cycle and during a reset is moved to the
  spare gate, and GATE is moved to a tie-high output of the cluster. The
  region's free clock runs during a reset, so the flop then takes its D in
  every cycle, reset included.
- A flop behind the spare gate is clocked like a leaf's registers, since the
  spare gate takes a leaf's place below a middle buffer.

One spare gate serves every flop of a fix in its cluster that shares one
enable. A clock pin left on a tie would make the flop an unclocked register in every
timing check, and a spare gate with its enable tied low stops the clock in
timing analysis, so the spare flops stay on their rare gates until they are
used.

A spare flop used in a fix stays off the scan chains unless the fix also
re-stitches it next to a neighbour on a chain.

The gates and tie cells are held from repair and removal (dont_touch). The
flops and the spare gates are left free, because the clock tree script must
connect their clock pins. Every spare cell is named
spare_REGION_CLUSTER_KIND_INDEX, where REGION is lane0 to lane5, spine, host,
dac or fab and KIND is inv, nand2, nor2, mux2, a21o, xor2, buf, flop, gate,
tielo or tiehi (spare_lane3_1_nand2_5, for
example). The tie nets carry the name of their tie cell.

15.5 Metal-only fix of release 1.4
----------------------------------

Sections 15.5 and 15.6 describe the metal-only fixes of releases 1.4 and
1.4.1. Their patches, scripts and sign-off configuration stay in those
releases' commits (922cfb1 and 068de9f), from which they build; from
release 2.0 the function is in the RTL (section 20).

Release 1.4 is revision 2 of the interface (Rovuma-BSE interface, section
5.1): STATUS gains the sticky overrun flag in bit 3, and INFO reads version
8'h02. It is made on layout L4, release 1.3's routed layout, with spare cells
of two spine clusters, in the metal and via layers alone. No cell is added,
removed, moved or resized, fill and taps included. In the RTL the flag is a
register of the sequencer, beside OVERRUN_COUNT and on the count's gated
clock, and the decoder's read multiplexer takes it into STATUS[3] and the new
version into INFO.

The two clusters of the spine that lie beside the decoder serve the fix.
spine_1, south of the decoder's response registers, is next to the state
register and the upper address bits. spine_2, north of them, is next to the
strobe, run, clear and count-gate registers. The table below gives the
function that each part of the fix takes from its cells.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Cluster
     - Cells
     - Function
   * - spine_1
     - 2 nor2, 1 inv, 1 nand2, 1 buf
     - A register read in progress (state READ) with address bits [7:6] zero,
       sent north as an active-low net by the buffer
   * - spine_2
     - 2 nand2, 1 nor2
     - overrun, from run, the sequencer's busy register, the strobe and its
       delayed copy, as in the sequencer (interface, section 7)
   * - spine_2
     - 2 nand2, 1 inv
     - Next state of the flag, set by an overrun, cleared by a clear
       without one, and 0 in the core reset
   * - spine_2
     - 1 flop, the spare gate
     - The flag register and its clock
   * - spine_2
     - 3 nand2, 6 nor2, 1 inv
     - Register reads of STATUS and INFO, from the rest of the address and
       the read from spine_1
   * - spine_2
     - 2 a21o, 3 mux2
     - Scan enable and scan data of response bits 3, 8 and 9

The cells compute the terms below. The names are those of the RTL:
addr_held and state are the decoder's held address and state,
strobe_previous the sequencer's delayed strobe, strobe the pin register's
copy at it, clear the decoder's clear pulse, rst_n the core reset (the
last register of the core reset chain, core_rst_n of the top level, not its
early output) and scan_en the scan enable. The new nets take the names in brackets with the
prefix eco\_.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Net
     - Term
   * - [read_high_n]
     - NAND(NOR(addr_held[7], addr_held[6]), NOR(NOT state[0], state[1]))
   * - [overrun_n]
     - NAND(NOR(NAND(run, busy), strobe_previous), strobe)
   * - [flag_next]
     - NOT NAND(NAND(overrun_n, clear), rst_n)
   * - [flag_clock]
     - spare gate, GATE on the overrun count gate's enable
       (overrun OR clear OR NOT rst_n)
   * - [overrun_flag]
     - spare flop, D = flag_next, clock flag_clock
   * - [register_n]
     - NAND(NOR(addr_held[5], addr_held[4]), NOR(addr_held[3], read_high_n))
   * - [status_read]
     - NOR(NAND(NOR(addr_held[2], addr_held[1]), addr_held[0]), register_n)
   * - [info_read]
     - NOR(NOT NOR(NAND(addr_held[2], addr_held[1]), addr_held[0]),
       register_n)
   * - [status_select], [info_select]
     - a21o: status_read (info_read) AND tie-high, OR scan_en; info_select
       serves bits 8 and 9
   * - [status_data], [info_data8], [info_data9]
     - mux2: scan_en selects the chain's previous flop, else overrun_flag,
       tie-low and tie-high

The flag register is the cluster's spare flop, moved from its rare gate to
the cluster's spare gate. The spare gate's GATE moves from its tie to the
enable net of the overrun count's own clock gate, so the flag loads in
exactly the cycles in which the count does: in the core reset, at a clear
and at an overrun. Its D is the core reset's active-high branch (rst_n) that
lies nearest the cluster, ANDed with the term that is 1 for an overrun or
without a clear, which gives the rules of the interface, a clear in the
cycle of an overrun included. RESET_B stays tied high, as on every flop, and
the spare gate stays on the free clock of its region at the level of the
leaves (section 15.4), so the flag's clock arrives with the other registers.

The new values enter the response register (response_data) through the scan
multiplexers of its bits 3, 8 and 9. Each bit's SCE pin is cut from its scan
enable net and joined to an a21o, which selects the scan data pin in shift
and at a STATUS or INFO read (one a21o serves bits 8 and 9). Each SCD pin is cut from the chain and joined
to a mux2, which passes the chain in shift and otherwise the flag, 0 (bit
8) or 1 (bit 9). In shift mode the chains are as before. In functional mode
a STATUS read loads the flag into bit 3, an INFO read loads version 8'h02
into bits 15:8, and every other capture takes D. The read multiplexer's
path into D, the slowest path of the decoder, is not cut. Layout F1, a
first build that ORed the new bits into D, missed setup by 1.22 ns at the
slow corner,
because the multiplexer's last gate then drove the 350 um to the cluster
and back.

The cells, nets and registers are found by query on L4's database. The
registers go by their RTL names. The spare cells come from the layout's
spare listing and count as free only while every input is on a tie net and
no output is used. Among free cells of a kind, the one with the least Metal2
over its signal pins is taken, since the router reaches a Metal1 pin through
a via to Metal2. The reset branch is found by a walk through the reset's
buffers and inverters and is taken only with a load to spare under the
fanout limit of 8. The fix touches 69 nets: 28 new nets, 24 nets that gain
loads or change them, 15 tie and clock nets that lose loads and 2 tie nets
that lose all of theirs. These two keep their tie cells as drivers and lose
their wires, so that no cell leaves the netlist. In all the fix uses 26
gates, one flop and one clock gate.

Every route of the fix lies on Metal2 to Metal5 with Via1 to Via4, and the
vias land on the cells' Metal1 pins. The touched nets already used Metal2 to
Metal5 before the fix, and each is rerouted whole. TopMetal1 and TopMetal2,
with TopVia1 and TopVia2, keep L4's power grid, pins and routes unchanged,
so the fix was planned to need the masks of Metal1 to Metal5 and Via1 to
Via4. The GDS comparison of release 1.4.1 measured eight: Via1 to Metal5,
without Metal1, since the new Via1 cuts land inside the cells' pins. The router
works on a copy in which every other net is held as fixed wiring, so that it
can move no neighbour, and the new routes are spliced into L4's DEF.

The flag register stays off the scan chains. It is a register that scan does
not test. The fix's gates are observed in capture only through the response
register, and the flag's next-state gates not at all.

The table below gives the slack of the fix's paths on the routed fix, layout
F3, extracted like the main flow (flow-side timing, make eco-timing). In
functional mode the scan data pins of bits 8 and 9 are constants. The
paths into D of response bits 3, 8 and 9 are the read multiplexer's, which
the fix leaves in place. They lose 0.47 ns (bit 3), 0.38 ns (bit 8) and
0.57 ns (bit 9) against L4, because the address register outputs now also
run to the cluster.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Flag register D
     - +3.855
     - +1.378
     - +5.647
     - +0.479
   * - Spare gate GATE
     - +1.216
     - +1.910
     - +4.805
     - +0.625
   * - Response bit 3 SCD, from the flag
     - +5.349
     - +0.829
     - +6.228
     - +0.257
   * - Response bits 3, 8, 9 SCE
     - +3.469, +3.425, +3.424
     - +1.410, +1.452, +1.453
     - +5.568, +5.548, +5.548
     - +0.481, +0.498, +0.499
   * - Response bits 3, 8, 9 D (read multiplexer)
     - +0.771, +1.109, +0.249
     - +1.398, +1.398, +1.611
     - +4.622, +4.704, +4.425
     - +0.482, +0.489, +0.567

15.6 Revision of the fix, release 1.4.1
---------------------------------------

Release 1.4.1 makes the same function as release 1.4 (interface revision 2,
INFO version 8'h02) on the same layout L4, with the terms of section 15.5,
before the fix's masks are ordered. It differs from release 1.4 in its
layers, its scan, the source of one address bit and its hand-off views.
Release 1.4 stays buildable from its own commit.

The fix may change the masks of Metal1, Via1, Metal2, Via2 and Metal3 alone.
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep
L4's shapes. A touched net keeps the wiring of L4 that still serves it, and
only the changes are routed, on Metal2 and Metal3 with Via1 down to the
Metal1 pins. The table below gives what happens to each kind of touched net.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Net
     - Wiring
   * - New
     - Routed whole on Metal2 and Metal3
   * - Gains pins
     - L4's wiring is kept whole. A branch on Metal2 and Metal3 joins the
       new pins to the net's driver pin, the branch point
   * - Loses pins, with wiring above Metal3
     - The old wiring that serves only the lost pins (the dead part) is
       cut. Its shapes on Metal1, Via1, Metal2 and Via2 are removed, and
       so are its Metal3 shapes, except those that join a Via3 of the
       dead part on Metal3, since Via3 and above stay and a lone Via3
       enclosure is below the minimum Metal3 area (0.144 um2). What stays
       of the dead part hangs on the net as a stub. A net that also gains
       pins is then branched from its driver pin
   * - Loses pins, wholly on Metal1 to Metal3
     - Routed again whole on Metal2 and Metal3
   * - Tie nets of the clusters
     - Routed again whole on Metal2 and Metal3, or emptied, in which case
       the tie cell stays the net's driver, as in release 1.4
   * - Untouched
     - Unchanged

The branch point is the driver pin and not the kept pin nearest the new
pins. A kept input pin holds one Via1 of its own net, which stays, and the
first build of the revision (G1), with the nearest kept pins as branch
points, left 28 pins without an access point for the router. The output
pins of the drivers have room for a second via. For the same reason a net
that loses pins and lies wholly on the open layers is routed whole: its
kept Metal2 runs over the pins that it loses, where the new nets must land.
The second build (G2), which still cut such nets, left 9 pins without
access: six spare gate inputs and two SCE pins of the response register
below the kept Metal2 of the nets that lost them, and one tie cell pin. A
tie cell's pin holds one via, so a tie net that gains pins is routed whole
too.

The dead part of a net is found on L4's wiring as a graph. Every wire
segment, via and patch of the net is a node, joined to each node that it
touches on a layer, and a kept pin is a terminal of the nodes that touch it.
A node without a terminal is removed when the nodes that it touches still
touch one another without it, which takes away leaves and also the via or
stub at a junction, where the trunk's shapes overlap. This is repeated until
nothing more is removed. Shapes that lead to no pin in L4 (patches and
minimum area ends) go with the node that they hang on. The cut fails if any
remaining shape touches a lost pin, if the kept pins no longer form one
group, or if a piece is left that joins no pin.

The router works on a scratch copy of the cut layout. In it every untouched
net, and the kept wiring and stubs of every touched net, are special wiring
that the router can neither move nor reroute. A branched net holds only its
new pins and its driver pin, so that the router draws the branch and not
the whole net again, and its other pins are set aside. The router reports a
short and a small Metal1 area at each pin set aside, where the held via of
its own net stands; these go when the pin rejoins its net, and any other
violation fails the step. The global and detailed routers are given Metal2
and Metal3 as signal layers. The new routes are written into L4's DEF beside
the kept wiring, without the shapes cut. Where a net cannot be routed on
Metal2 and Metal3 after attempts whose cause is shown, it may use Metal4
with Via3: the net, the layer and the reason are then listed here, the mask
list grows by exactly those layers, and the sign-off configuration's frozen
layers say so. No net needed this.

The flag register joins a scan chain. Of the chain links between two flops
of clk_core, through buffers or an even number of inverters and without a
lockup latch, the one is taken whose ends lie nearest the flag register
(the least sum of Manhattan distances from the link's driver to the flag's
SCD pin and from the flag's Q pin to the second flop's SCD pin). The flag's
SCD joins the net on the second flop's SCD, its SCE the scan enable net of
the cluster's spare gate, and the second flop's SCD moves to the flag's
output. The spare gate's SCE is on that scan enable net, so in shift mode
the flag is clocked at every shift. The link taken is on chain 5, between
u_exchange.resistance_sum[0][15] and u_exchange.voltage_sum[0][15], with 29.7
um of link wiring. The fix's chain listing is L4's with the flag at its new
position, and chain 5 is one flop longer (1,890 flops). The floorplan check
counts a spare flop as a chain flop only where the chain listing names it.
In capture the flag loads flag_next when the overrun count's gate opens, as
in functional mode.

The worst setup path of release 1.4 at the slow corner runs from
addr_held[0] through the decoder's read multiplexer into response bit 7
(+0.223 ns in run C7, +0.780 ns in L4), because the address register also
drove the route to spine_2. Kept wiring alone does not mend it, since the
branch from the register to spine_2 is about 330 um long. No spare cell lies
near the address registers: the nearest cluster to addr_held[0] is spine_2
itself. Three sources of address bit 0 for its two gates in spine_2 were
built (G3 to G5) and timed with the flow's own extraction (make
eco-timing). The table below gives the slack at the slow corner in
functional mode, in ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Source of address bit 0 in spine_2
     - Response bit 7 D
     - Response bit 9 D
     - Worst of the block
   * - The register's net, branched at its Q pin (G3)
     - +0.170
     - +0.207
     - +0.170
   * - A spare buffer of spine_2 on the register's net (G4)
     - +0.142
     - +0.179
     - +0.142
   * - The output of the load buffer on the register's net that lies
       nearest spine_2 (G5)
     - above +0.475
     - +0.575
     - +0.475

The fix takes the third. The load buffer (load_slew137430 in L4) was placed
by the main flow to share the register's loads. Its output gains the branch
and the two gate pins, and the register keeps L4's load. The worst setup
path of the block is then L4's own (+0.475 ns), outside the fix.

The fix touches 70 nets: 28 new nets, 19 that gain pins, 6 that lose and
gain pins, 15 that lose pins and 2 emptied tie nets. 67 of them are routed,
21 as branches and 46 whole. The 3 others are the two emptied tie nets and
one clock net that loses a pin and is only cut. The
fix uses 26 gates, one flop and one clock gate, the same spare cells as
release 1.4. The goals of the fix's sign-off configuration are 0 cells
added, removed, moved or resized, at most 70 rerouted nets (all touched nets
count) and the power of 77.6 mW in the window.

Checks of the revised fix, beside the sign-off command:

- The GDS comparison of L4 and the fix, layer by layer and datatype by
  datatype, which must find differences on the five masks above alone,
  none below Metal1, and gives the fix's mask list.
- The scan shift simulation with the fix's chain listing, which must shift
  the flag through at its listed position, the chain trace of the floorplan
  check, and the reset, insertion delay and view checks.
- The equivalence tool's proof of the fixed database against the patched
  RTL, with the flag register paired by a map that a script derives from the
  spare listing and the fix's connection report.
- LEF and Liberty at both corners written from the fix's routed database,
  each corner in a session of its own, and compared with release 1.3's.

16 Power grid
=============

The grid has Metal1 rails along the standard-cell rows, Metal5 horizontal straps
over the SRAMs, a ring on Metal5 and TopMetal1, and TopMetal1 vertical straps,
which are the block's supply pins (VDD and VSS). The rails join the TopMetal1
straps directly. Metal5 straps across the standard-cell rows left the rails
between them unconnected in the spine, so Metal5 carries supply over the SRAMs
only. TopMetal2 belongs to the chip grid and carries nothing of the block.
Signals and clocks route on Metal2 to TopMetal1.

Each SRAM has its supply pins on Metal4 stripes at an 11.24 um pitch across the
macro. VSS! runs the full height, VDD! covers the lower 38.8 um and VDDARRAY!
the upper part from 45.5 um. The Metal5 straps over each SRAM therefore include
a VDD strap in the lower band, a VDD strap in the upper band and VSS straps, and
both VDD! and VDDARRAY! connect to VDD.

Static IR drop must stay within 2% per rail, which is 24 mV at 1.2 V, measured
from the TopMetal1 pins (Rovuma-BSE requirements, Targets).

17 Clock tree
=============

Clock insertion delay must be at most 2.7 ns to every flop and SRAM clock pin of
both clocks at both corners, to match the DAC sequencer and the timebase on the
chip's tree. The tree is planned at 2.4 ns for clk_core at the slow corner,
which leaves 0.3 ns of margin, and clk_fab is planned below 1.59 ns, its figure
of release 1.1. From release 1.3 the clock tree script builds every level of
both trees itself, and the tree builder is no longer used.

17.1 Structure
--------------

The clk_core tree follows the floorplan of section 15. Its upper levels reach
the clock gates and the drivers of the free registers, which all sit at one
level of the tree. Below that level every gate drives a subtree of exactly
three levels, so a gated register and a free register pass through the same
number and kinds of cells. The levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Cells
     - Placement
   * - Root
     - 1 sg13g2_buf_16
     - At the clk_core pin, at the south end of the spine
   * - Trunk
     - sg13g2_buf_16, at most 700 um apart
     - Up the middle of the spine to the split, at the height of the middle
       row's tap
   * - Taps
     - 1 sg13g2_buf_16 for each row of tiles
     - On the spine at the mean height of the row's two lane branches
   * - Branches
     - sg13g2_buf_16, at most 700 um apart, and sg13g2_buf_2 cells where a
       branch arrives early
     - From the tap to the middle of the gates of each region of the row
   * - Region drivers
     - sg13g2_buf_8 for each group of at most 8 gates, sg13g2_buf_16 above,
       the same number of levels in every region
     - At the middle of each group, the groups found by halving the region's
       gates along the longer side
   * - Gates
     - sg13g2_slgcp_1, copied for each further region with 8 or more of its
       registers, and an sg13g2_buf_1 in a gate's place for the free
       registers of each region
     - Beside the region driver that clocks them
   * - Gate roots
     - One buffer sized by its load, with sg13g2_buf_1 cells ahead of it
       where the subtree arrives early
     - Beside the gate
   * - Middle buffers
     - One for each group of at most 8 leaves and spare gates, sized by its
       load
     - At the middle of its leaves
   * - Leaves
     - One for each group of at most 8 registers of one gate, sized by its
       load
     - At the middle of its registers

A row of tiles holds a west lane, an east lane and the part of the spine
between them, and each of the three is a region, so a tap feeds three branches
and the tree has nine. A gate is copied for each further region that holds 8
or more of its registers, with the same enable and test enable. Fewer than 8
registers in a region join the nearest copy.

The leaves of a gate are found by cutting its registers along the longer side
of their spread, at a multiple of eight, until each group holds at most
eight, and the middle buffers by cutting the leaves in the same way. A gate
with n registers thus has ceil(n / 8) leaves, of which only the last can be
short, unless a group's load is over the bound of its largest cell, in which
case it is halved. Each cell of the three lower levels is sized by its
estimated load, the input pins it drives and 0.3 fF for each micron of its
group's width plus height. The bounds are listed below. They keep the
clock-pin slew at the typical corner near 0.1 ns, under the sign-off limit of
0.15 ns, and make short and full groups about equally slow at the slow
corner. clk_fab takes one size stronger for the same load, because its tree
reaches from the west pins to the receive FIFO's storage in the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - clk_core, load up to
     - clk_fab, load up to
   * - Leaf
     - 20 fF buf_1, 50 fF buf_2, 100 fF buf_4, 150 fF buf_8
     - 15 fF buf_1, 30 fF buf_2, 70 fF buf_4, 120 fF buf_8
   * - Middle buffer
     - 25 fF buf_2, 90 fF buf_4, 400 fF buf_8
     - 20 fF buf_4, 250 fF buf_8
   * - Gate root
     - 25 fF buf_4, 100 fF buf_8, above that buf_16
     - 15 fF buf_4, 60 fF buf_8, above that buf_16

The free registers of a region are treated as the registers of one gate,
behind an sg13g2_buf_1, whose delay into a gate root is within 0.04 ns of the
clock gate's at the slow corner.

Each gate and its root are placed beside the region driver that clocks them,
not among the gate's registers. The net of a region driver is then short, and
the wire out to the gate's registers is on the root's net, which toggles only
while the gate is enabled. The root is sized for that wire.

Once the tree is placed, two balancing steps are made with placement
parasitics at the slow corner. First, the median arrival at the gates of
each branch is compared with the latest branch, and a branch that is early
takes sg13g2_buf_2 cells in series at its start, about 0.17 ns each, as many
as its lead rounds to. Second, the median arrival at the registers of each
gate's subtree is compared with the 90th percentile of all subtrees of its
clock, and a subtree that is early takes sg13g2_buf_1 cells ahead of its
root, about 0.18 ns each, as many as its lead rounds to. Both steps only
delay early branches and subtrees, so the latest sink is not moved, and the
padding cells of a gated subtree toggle only with its gate.

clk_fab has the same structure from a root at its pin at the west edge, with
one level of drivers. The host link's pin registers are among the free
registers of clk_fab, so they are clocked at the level of the gated registers
of the receive FIFO's storage.

Each SRAM clock is taken from the ungated net of a region driver, or of a free
register group, near its clock pin whose arrival lies closest to 0.8 ns ahead
of the lane's registers around it. The early SRAM clock gives the SRAM read
path, the block's longest, that much more time, and it removes the hold
repair at the SRAM's address, data and mask pins, which have several
nanoseconds of setup to spare. With the SRAM clocks 0.25 ns ahead, as in
release 1.2, the same tree needed about 1,400 more hold buffers (run J7).

The spare clock gate of each spare cell cluster (section 15.4) is grouped
with the leaves of its region's free registers, so that it takes a leaf's
place below a middle buffer and no middle buffer drives more than eight
pins. A spare flop moved behind it by a metal fix is clocked with the
registers around it.

17.2 Levels and insertion delay
-------------------------------

The expected delay of each level is given below from the slow and fast
Liberty tables at the planned loads, with the wire of each level's span, for
the latest path of clk_core, which runs to a corner region of the north or
south row.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Load
     - Slow, cumulative
     - Fast, cumulative
   * - Root and trunk to the split (3 levels)
     - 700 um and a buf_16
     - 0.45 ns
     - 0.19 ns
   * - Tap
     - 650 um and three branches
     - 0.65 ns
     - 0.27 ns
   * - Branch
     - 600 um and a region driver
     - 0.95 ns
     - 0.39 ns
   * - Region drivers (2 levels)
     - 8 drivers, then 8 gates, over up to 400 um
     - 1.35 ns
     - 0.55 ns
   * - Gate
     - A gate root beside it
     - 1.57 ns
     - 0.64 ns
   * - Gate root
     - Up to 8 middle buffers over up to 300 um
     - 1.80 ns
     - 0.73 ns
   * - Middle buffer
     - Up to 8 leaves over up to 100 um
     - 2.00 ns
     - 0.81 ns
   * - Leaf
     - Up to 8 registers over up to 40 um
     - 2.23 ns
     - 0.90 ns

The plan therefore expects about 2.25 ns at the slow corner and 0.9 ns at the
fast corner, against the target of 2.4 ns and the cap of 2.7 ns. A region
whose gates need three region driver levels adds about 0.17 ns at the slow
corner to every region, since all regions take the same number of levels.
These figures leave out the 5% derates of the per-pin insertion report, which
add about 0.11 ns at the latest sink. clk_fab has a root at its pin, one level
of drivers, the gate and the three lower levels, and about 830 um of wire from
the pin to the receive FIFO's storage in the spine, about 1.6 ns at the slow
corner with the derates. Section 17.3 compares the plan with the built tree.

The 14,443 clk_core sinks (14,141 on 224 gates and 302 free registers) need
at least 1,806 leaves of eight, and the plan expects about 1,950 leaves, 7.4
sinks on average. The kit's fanout limit of 8 binds every clock net, so an
average of eight would need every leaf full, and each gate copy whose
register count is not a multiple of eight adds one short leaf. The arrival
spread over all clk_core registers is expected within about 0.35 ns at the
slow corner: up to 0.1 ns between branches after the delay cells, 0.1 ns
within a region and 0.15 ns below the gates.

17.3 Measured delay and cells
-----------------------------

The latest sink of each clock is given below at both corners, from the per-pin
insertion reports of the routed layouts, which time the block with the SDC's
5% derates. Release 1.3's layout is L4.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Release 1.1 (run P12)
     - Release 1.2 (run K8)
     - Release 1.3 (L4)
     - Margin to 2.7 ns, 1.3
   * - clk_core
     - slow
     - 2.530 ns
     - 2.478 ns
     - 2.321 ns
     - 0.379 ns
   * - clk_core
     - fast
     - 1.046 ns
     - 1.001 ns
     - 0.992 ns
     - 1.708 ns
   * - clk_fab
     - slow
     - 1.591 ns
     - 2.163 ns
     - 1.445 ns
     - 1.255 ns
   * - clk_fab
     - fast
     - 0.678 ns
     - 0.845 ns
     - 0.672 ns
     - 2.028 ns

clk_core's latest sink lies within the plan of section 17.2 with the
derates (about 2.25 ns and 0.11 ns) and within the 2.4 ns target. In release 1.2
the tree builder took 1.33 ns below the exchange's spine gate, whose 167
registers spread over about 700 um; in release 1.3 that gate is copied for
each region of its registers and every subtree has three levels. clk_fab is
0.146 ns earlier than in release 1.1, since its tree is built like clk_core's
with one size stronger cells, and its gates and free registers sit at one
level.

The free registers of clk_fab, the host pin registers among them, are put
behind a buffer on the clk_fab pin's net, as those of clk_core are put behind
one in each region. Left on the pin's own tree, they were clocked 0.72 ns
before the mean clk_fab arrival, over the sign-off limit of 0.5 ns on skew at
port registers (runs C4 and K7). In release 1.3 all clk_fab registers arrive
within 0.297 ns of each other at the slow corner.

The arrival spread over the clk_core registers at the slow corner is
0.390 ns in release 1.3, against the plan's 0.35 ns and release 1.2's
0.908 ns. Over all clk_core sinks, the SRAM clocks included, it is 1.192 ns,
since the SRAM clocks lead the lanes by 0.8 ns (section 17.1). The trees hold
the cells below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - sg13g2_buf_1
     - 0
     - 0
     - 391
   * - sg13g2_buf_2
     - 0
     - 0
     - 936
   * - sg13g2_buf_4
     - 4,431
     - 3,710
     - 1,059
   * - sg13g2_buf_8
     - 470
     - 1,229
     - 730
   * - sg13g2_buf_16
     - 316
     - 21
     - 104
   * - Clock buffers in all
     - 5,217
     - 4,960
     - 3,220
   * - Clock gates (spare gates not counted)
     - 244
     - 316
     - 316
   * - clk_core leaf nets
     - 3,658
     - 3,428
     - 2,080
   * - Sinks per clk_core leaf net
     - 4.0
     - 4.2
     - 6.94

The plan expected about 1,950 leaves and 7.4 sinks a leaf; the load bound
halved more groups than planned (section 17.1), and eight on average would
need every leaf full under the kit's fanout limit of eight.

18 Timing budgets
=================

The paths that bind the period are listed below with their budget at the slow
corner, with 5% OCV and a setup uncertainty of 3% of the period (0.208 ns for
clk_core, 0.30 ns for clk_fab). The
scan flop's clock-to-output delay is 0.33 ns and its setup time 0.37 ns at the
slow corner, so a register-to-register path has 6.03 ns before OCV. Port
budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Path
     - Budget
     - Structure
   * - SRAM read
     - 6.944 - 0.208 - 1.05 x 5.29 - 0.37 = 0.81 ns left for the wire
     - A_DOUT straight into a capture flop beside its pin, no logic
   * - SRAM inputs, hold
     - A_ADDR up to 0.85 ns, A_DIN and A_BM 1.05 to 1.22 ns slow and 0.41 to
       0.48 ns fast, plus 50 ps
     - Driven from registers, two delay cells on each A_DIN and A_BM pin
   * - Lane and interpolation multipliers
     - 6.03 - 0.29 (OCV) = 5.74 ns, about 5.5 ns of logic and 0.2 ns of
       wire per stage
     - Two pipeline stages each, placed compactly in the datapath
   * - Curve read into the interpolator
     - One stage per cycle
     - Capture, then difference, then the multiplier
   * - String-current broadcast
     - One cycle over up to about 800 um
     - Spine register to lane copy register on Metal5 and TopMetal1
   * - Reduction
     - 6 cycles at most, 5 planned
     - Section 8, single-cycle 32-bit saturating accumulator loop
   * - host_in\_* inputs
     - 10 - 4.5 - 0.30 - 0.37 = 4.83 ns of wire
     - Pin register within 200 um of the west pins
   * - host_out\_* outputs
     - 10 - 4.5 - 0.30 - 0.33 = 4.87 ns of wire
     - Pin register within 200 um of the west pins
   * - step_strobe
     - 6.944 - 3.5 - 0.208 - 0.37 = 2.87 ns of wire
     - Pin register at the west pin, then a full cycle to the sequencer
   * - dac_tready
     - 6.944 - 2.8 - 0.208 - 0.37 = 3.57 ns of wire
     - Skid buffer within 100 um of the east pins
   * - dac\_* outputs
     - 6.944 - 2.8 - 0.208 - 0.33 = 3.61 ns of wire
     - Output register within 100 um of the east pins

The SRAM figures come from the kit's Liberty for RM_IHPSG13_1P_256x64_c2_bm_bist
(A_CLK to A_DOUT 5.15 to 5.29 ns at the slow corner). The flop figures come from
a static timing run of two sg13g2_sdfrbpq_1 at light load on the kit's slow
Liberty, so a loaded flop is somewhat slower. Hold uncertainty is 50 ps on every path, at both corners.

19 Verification
===============

19.1 Testbench
--------------

The self-checking testbench (tb/rovuma_bse_tb.sv) drives the block through its
ports alone and compares every DAC beat, response and readback word with its
SystemVerilog reference model (tb/bse_ref.sv), which follows sections 5 and 6
bit for bit. The runs that replay a case first send the host stream of
tests/cases/ and compare the frames with those that the Python reference model
wrote there (model/make_cases.py). design.json lists the twelve runs, and
+test= selects one. The runs are listed below, with sections of the
Rovuma-BSE interface given as interface N.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Stimulus
     - Checked besides the frames
   * - workload
     - Case replayed, then ten steps at the 720-cycle step period on two
       strings with random load currents and bitmaps, bleed changed after the
       seventh step
     - Registers and SRAM words. Prints step_cycles and slots_per_step, and
       window_start_ns and window_end_ns around the ten steps, the window in
       which power and IR drop are taken
   * - config
     - Register writes, SRAM writes in every lane, writes while running, a
       curve write during a sweep, adjacency values of LANES or more, zero
       cooling and coupling differences, responses held back
     - Reset values, owner masks, the slot from which a curve write acts, no
       beat lost under back-pressure (interface 6, 8.3, 8.8)
   * - malformed
     - Unknown operations, short and long packets, lanes of LANES or more,
       read-only and undefined addresses, packets past sixteen beats
     - ERROR responses, PACKET_ERRORS, nothing of a bad packet applied
   * - backpressure
     - dac_tready stalled for single cycles, then held low from cycle 150 of
       one step into the next
     - Truncated and dropped frames, DROPPED_FRAMES, dac_overflow and its
       clear (interface 8.9)
   * - strings4
     - Four active strings, then two, then STRINGS = 7
     - Solver on four strings, STRINGS above four acting as four
   * - fullscale
     - Case replayed, then full-scale currents of both signs with every bleed
       bit set, RC branches started just below the positive limit, STRINGS
       changed
     - Saturation of the cell current and the products, RC branches ending
       on the positive limit and just below it
   * - slowrates
     - Case replayed, then 50 Ah cells at 1C and 0.1C for 24 steps
     - Slow states with the dither (section 12)
   * - strobe_commit
     - Last beat of a LOAD or BITMAP packet from 22 cycles before to 4 cycles
       after the strobe
     - Each step uses the whole old copy or the whole new one (interface 8.6,
       8.7)
   * - reset_core
     - Core resets during a sweep, the fall at eight clk_core offsets of a
       window, with a packet in and a response out, then a reset between
       packets with a packet and a strobe in the first cycle after it. The
       core domain takes the reset four to seven clk_core edges after the
       fall, with the clk_fab phase, so the window cycle it reaches is not
       aimed
     - ABORT beat, SRAM contents of the cut sweep, reset values, first access
       after the reset (interface 9.2, 9.5)
   * - reset_fab
     - Fab resets with a response held and a packet half sent, and during a
       strobe
     - Lost response, engine and registers kept, first access after the reset
       (interface 9.3)
   * - reset_both
     - Random traffic, strobes and stalls, then both resets, nested resets and
       a reset phase swept across a request and its response
     - Interface 9.4 and 9.5
   * - overrun
     - Strobes while busy, a long strobe, a strobe already high when run is
       set, run cleared during a step, strobes during a core reset, and a
       clear with an overrun strobe in each cycle from two before to two after
       the CONTROL write, launched on clock phases that repeat
     - OVERRUN_COUNT and the strobe rules (interface 7, 8.5), and the cycle
       in which a clear acts (interface 8.10)

Release 1.4 runs the same tests from a patch of the bench, which the build
applies to a copy. The bench's reference model then predicts STATUS.overrun
and INFO.version 8'h02, every INFO read is compared in full, and the tests
below check the flag explicitly (interface, section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Checks of revision 2
   * - overrun
     - Flag set by the first overrun and kept over later steps, not set by
       a strobe with run = 0 while a step completes, read 0 after a core
       reset, and at each clear offset from two cycles before to two after
       the write cleared (offsets -2 to 0) or kept (+1, +2)
   * - reset_core
     - An overrun in each reset window, flag and OVERRUN_COUNT 0 after the
       core reset, also with a strobe in the first cycle after it
   * - reset_fab
     - Flag kept over four fab resets
   * - reset_both
     - Flag 0 after nested resets, and kept at every fab-only offset of the
       phase sweep

The flag's rule for a saturated OVERRUN_COUNT has no test of its own. Under
the interface's rules the flag equals OVERRUN_COUNT != 0 at every cycle, so
a flag that missed the saturated case could not be told apart at the ports.
A scratch run of 66,000 overrun strobes (133,518 cycles) ended with the
count at 16'hFFFF and the flag set, both on the patched RTL and on a variant
that leaves the flag alone at saturation.

19.2 Branches that no input reaches
-----------------------------------

The results of two saturating arms of the RTL never reach a register,
whatever the inputs after a core reset. The sign-off command's mutant check
leaves a mutant in each of them as a survivor, and no run can catch these two
mutants.

- Mutant 8, rtl/bse_exchange.v line 156, bit 2 of the constant 32'hFFFFFFFF
  inverted in 'sum[32] ? 32'hFFFFFFFF : sum[31:0]' (string 2).
- Mutant 16, rtl/bse_lane.v line 658, bit 9 of the constant of a saturating
  arm inverted in the assignment of voltage_next (lane 1).

The mutant numbers are those of the default draw. The bounds below are checked
against the RTL.

String accumulators (mutant 8). The saturating arm is selected only when
sum[32] is 1, that is when a string sum reaches 2^32.

1. A tree term is a 16-bit unsigned V or R0, or 0 when its sn is another
   string. A tree adds at most LANES terms, so tree_sum is at most
   6 x 65,535 = 393,210 at six lanes and 7 x 65,535 = 458,745 at seven,
   within its 19 bits.
2. voltage_sum and resistance_sum are cleared by accumulate_clear, which is
   the sequencer's current_load. It is 1 for one cycle in each step, when the
   sequencer leaves the solve phase for the sweep phase.
3. A tree word is added only after a lane's res_valid, which is
   phase[4] & cell_valid[3] and so follows one slot_start each. The sequencer
   raises slot_start only in the sweep phase, once per window and 64 times,
   and then moves to the drain phase. The next clear needs a new step, which
   starts only from the idle phase, entered after the drain phase has seen 64
   rows added and every lane idle.
4. A core reset clears cell_valid, res_valid, row_valid, resistance_phase and
   tree_valid, so no word of a cut sweep is added after it, and no word is
   added before the next clear.
5. Each accumulator therefore adds at most 64 words between two clears, and
   a sum is at most 64 x 458,745 = 29,359,680 at seven lanes, far below 2^32 - 1 =
   4,294,967,295.

RC-branch voltage (mutant 16). Section 6, step 5, gives
Vx' = sat24(Vx + floor16(e + d)) with e = rnd(dv x rc_factor, rc_shift) and
dv = u - Vx, where u and Vx are 24-bit signed values. With
a = rc_factor / 2^rc_shift, 0 <= a <= 65,535, rounding gives
abs(e - dv x a) <= 1/2, and 0 <= d <= 65,535.

1. For dv >= 1, e + d - 65,536 x dv <= dv x (a - 65,536) + 65,535.5 <=
   65,534.5, so floor16(e + d) <= dv and Vx' <= u. Also e >= -1/2, so e >= 0
   and Vx' >= Vx.
2. For dv <= -1, e + d - 65,536 x dv >= abs(dv) x (65,536 - a) - 1/2 > 0, so
   floor16(e + d) >= dv and Vx' >= u. Also e <= 1/2, so e <= 0 and Vx' <= Vx.
3. For dv = 0, e = 0 and Vx' = Vx.

The sum before saturation therefore lies between Vx and u, both within the
24-bit range, because a step of the branch moves it by less than its distance
to the target (a / 2^16 < 1). The RTL keeps these widths.

1. branch_target is lane_result saturated to 24 bits, and voltage_old is
   state_stage2[63:40]. branch_step is their 25-bit difference, at most
   2^24 - 1 in magnitude, with no wrap.
2. In window cycle 7 the lane multiplier loads branch_step, {1'b0, rc_factor}
   and rc_shift. The product is below 2^40 in magnitude and fits the 42-bit
   sum. Before the arithmetic shift by s, bse_multiplier adds 2^(s-1), or
   2^(s-1) - 1 when the operands' signs differ, and nothing for s = 0, which
   rounds to nearest. The result is in lane_result in window cycle 3.
3. voltage_stage3 takes state_stage2[63:40] on the same gated clock
   (window2_clock) that loads state_stage2, so in window cycle 3 it holds the
   Vx that entered branch_step in window cycle 7.
4. voltage_sum is {voltage_stage3, dither_copy} + lane_result in 43 bits, with
   no wrap, and voltage_floor, its bits 42:16, is Vx + floor16(e + d).
5. voltage_next is stored only in window cycle 3 when load_voltage
   (phase[3] & cell_valid[3]) loads memory_data_high. cell_valid changes only
   at the end of window cycle 0 or at a core reset, which clears it, so the
   lane was active in window cycle 2 and window2_clock has run (step 3).

In other window cycles voltage_floor combines unrelated products and passes
the limits, which is why coverage sees both arms of the expression taken, but
voltage_next is not stored there. The limits themselves are reached.
test=fullscale ends RC branches exactly on 2^23 - 1, and a bit inverted in the
compare constant 27'sd8388607 fails that run. Only the two result constants
24'sd8388607 and -24'sd8388608 never reach a register.

20 The 160 MHz part
===================

Release 2.0 builds one layout that is signed off as two parts: a 160 MHz
part, whose clk_core period of 6.25 ns gives 720 cycles in a 4.5 us step
(a 222.2 kHz step rate), and the 144 MHz part of the requirements. The
outline, pins, views, fabric clock, port budgets, insertion cap, layers, IR
limit, scan plan and throughput targets stay those of the 144 MHz part. The
layout is built and repaired at 6.25 ns with a setup uncertainty of
0.1875 ns (3%), and the 144 MHz sign-off reads the same layout at 6.944 ns.
Each part has its own functional SDC, which sets the clk_core period and
uncertainty and then reads the shared constraints.

20.1 Budgets at 6.25 ns
-----------------------

A register-to-register path at the slow corner has 6.25 - 0.1875 - 0.33 -
0.37 = 5.36 ns from clock to setup, with the flop figures of section 18. The
5% late derate on the data path leaves 5.11 ns of logic and wire. The 5%
derates on the launch and capture clocks count on the parts of the tree that
the two do not share: within a lane or the spine about 0.05 ns, and between
the spine and a lane, where the tree divides at its top (about 0.65 ns) and
the sinks sit at about 2.3 ns, about 0.17 ns. With the setup target of
+0.10 ns, a path inside one region has about 4.95 ns of logic and wire, and
a path from the spine to a lane about 4.84 ns, against 5.61 and 5.50 ns at
6.944 ns. Every path with less than about +0.67 ns at 6.944 ns misses at
6.25 ns unless it is changed.

The groups are listed below with their budget, their worst endpoint in
layout M1 (the revision 2 RTL laid out at 6.25 ns before any change, run
records M1 and V1), the fix, the cycles that it adds to the step, and its
price. Areas are placed scan flops and clock gates; power is at 6.25 ns in
the power window.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 26 8 18

   * - Group
     - Budget at 6.25 ns
     - M1 (ns)
     - Fix
     - Cycles
     - Area, power
   * - Configuration and string-current registers into the lanes
     - 4.84 ns of logic and wire from the spine register to a lane's
       arithmetic, about 0.17 ns of it wire across the spine
     - +0.054
     - A copy of AMBIENT in every lane, loaded in the cycle after a write
       (20.2)
     - 0
     - 72 flops and 6 gates, 4,900 um2; the copies hold, so only the
       gates' clock pins, about 0.02 mW
   * - SRAM read with its clock lead
     - 6.25 - 0.1875 - 1.05 x 5.29 - 0.37 + 0.95 x 0.8 = 0.90 ns for the
       wire and the spread of the two clocks
     - +0.397
     - None; the 0.8 ns lead stays
     - 0
     - None
   * - SRAM inputs (setup) and read data (hold at fast)
     - The lead takes 0.8 ns from the address, data, mask and enable pins,
       which had about 5 ns to spare at 6.944 ns
     - Hold +0.092 at the SRAM data pins
     - None
     - 0
     - None
   * - Curve read into the interpolator, lane multiply and accumulate
     - 4.95 ns of logic and wire a stage
     - +0.075
     - Sizing; the stages are fixed by the slot schedule of section 7.1,
       one cell per eight cycles
     - 0
     - Sizing of the few endpoints below +0.10 ns
   * - Decode into a lane (host access address and lane select)
     - One cycle from the decoder to the lane's address gate
     - +0.633 after the tree, above +0.50 routed
     - None; the lane select stays unregistered
     - 0
     - None
   * - Solver divider loop, two quotient bits a cycle
     - Two 37-bit trial subtractions in one cycle
     - Above +0.10 (loop); +0.066 on the bus dividend load
     - A copy of the accumulator's sign bit, which selects the negation of
       the 64-bit dividend, so that accumulator[63] drives one flop and the
       copy the 64 selects (20.2)
     - 0
     - 1 flop on the accumulator's gated clock, 64 um2, under 0.01 mW
   * - Solver multiply
     - 30 x 17 signed product in one cycle
     - +0.068
     - Sizing
     - 0
     - Sizing
   * - Reduction trees and the accumulator loop
     - Tree in one cycle; one reduced word a cycle in the saturating loop
     - +0.080 (tree), above +0.10 (loop)
     - A copy of resistance_phase for each string's tree, which selects
       between the voltage and resistance words of six lanes (20.2)
     - 0
     - 4 free-running flops, 260 um2, about 0.03 mW
   * - Exchange into the solver
     - One cycle from the string sums to the solver's accumulator
     - +0.089
     - Sizing
     - 0
     - Sizing
   * - Receive and transmit FIFO crossings
     - A bound without the clock trees, below the faster period of 6.25 ns
       less the launch spread of a pointer's bits and the derates of the
       divergent tree, about 0.55 ns
     - Met at 6.0 ns
     - The Gray pointers' bound falls from 6.0 to 5.5 ns; FIFO words,
       resets and scan ports keep 6.0 ns
     - 0
     - None
   * - Host, strobe and DAC port registers
     - Section 18 with 6.25 ns for clk_core: step_strobe 2.19 ns and the
       DAC ports 2.89 to 2.93 ns of wire
     - +1.051 or more
     - None
     - 0
     - None

The divider keeps two quotient bits a cycle; one bit a cycle would add 79
cycles to the 656 that the bench measures at 6.25 ns and give a step of 735
cycles. Its loop passes at 6.25 ns in M1, so
neither parallel trials nor a carry-save remainder are needed. No fix adds a
pipeline stage, so the step schedule of section 10 is unchanged: at most 660
cycles in the plan, 653 in the bench at 6.944 ns, within 720. The reduction
keeps five of its six cycles and its single-cycle accumulator loop, and every
lane still retires one cell per eight cycles.

Sizing is asked of the flow by raising the setup margin of the repair on
the routed database from 0.05 to 0.15 ns, so that the repair works on the
endpoints below +0.15 ns; in M1 these are 54 endpoints in the groups above.

20.2 Register copies
--------------------

Each copy removes a spine register's long wire or its fanout from a path
that misses, without a cycle of latency where the function would see it.

1. AMBIENT. Every lane takes a copy of the ambient register on its own gated
   clock, enabled in the cycle after the decoder writes AMBIENT, and at a
   core reset. The delayed enable is a register beside AMBIENT in the
   decoder, cleared by the core reset alone, so a fab reset that falls on a
   write never separates the copies from the register that readback
   returns. A write reaches the lanes one cycle later than before, two
   cycles after the write's tlast beat is consumed. The interface, section
   8.4, leaves the order free within a step that is in progress, and a step
   reads AMBIENT first for the cooling of its first cell, at least 31 cycles
   after its sample cycle, so every step that starts after the write uses
   the new value. The readback of AMBIENT returns the decoder's register.
2. Accumulator sign. The solver keeps a second register of bit 63 of the
   accumulator, loaded with the same value on the same gated clock. It
   selects the negation of 2N in the bus dividend and is stored as
   bus_negative, so accumulator[63] keeps only its loads in the accumulate
   loop and the current extraction.
3. resistance_phase. Each of the four string trees selects the voltage or
   the resistance words of the six lanes with its own copy of
   resistance_phase. The copies are loaded with row_valid in every cycle,
   as resistance_phase is; the original still controls the tree clock and
   the accumulators.

Synthesis keeps every register of the RTL under its own name (its register
policy, Tools of the Rovuma-BSE flow, section 3), so the copies are not
merged with their originals, and the equivalence proof pairs them one to
one. The copies are counted in the synthesized netlist of the release.

20.3 Area
---------

The floorplan check holds the starting utilization to 46% within one point,
so every RTL and sizing change together has 43,601 um2 above M1's
2,174,141 um2 (46.08%) before the 47.0% limit of the 4,718,601 um2 core. The
copies of 20.2, the eight clock gates of 20.4, their share of the gated
clock trees and the delayed write enable of AMBIENT add about 5,760 um2,
0.12 points. The die is not widened.

20.4 Power
----------

The 144 MHz part keeps release 1.2's goal of 77.6 mW in the power window,
and the 160 MHz part the same energy per step, 388 nJ in a 4.5 us step, or
86.2 mW. Both are the sign-off command's power check at the part's period.
The energy of a step that does the same work is nearly the same at either
period, since dynamic energy follows the switched capacitance and leakage is
a small part at the typical corner. Layout L4 gave 77.53 mW at 6.944 ns, which
is about 86.1 mW at 6.25 ns, so the 160 MHz part must be power-neutral:
every register added is paid for by a measured saving. M1 took 77.21 mW
with the bench at 6.944 ns (run V2).

The sign-off command's instance table of run V2 gives an idle scan flop on a
free clock 6.2 uW and an idle clock gate 2.16 uW at 6.944 ns. The copies of
20.2 add 12 flops behind a gate in each lane, one flop behind the solver's
accumulator gate and four free flops in the exchange, about 0.05 mW at
6.25 ns. They are paid for by eight clock gates on host-written registers
below the eight bits at which banks had been gated up to release 1.4.1
(section 14),
which run V2 lists among the free-running flops whose outputs toggle in
under 1% of their cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Registers
     - Flops
     - Gates added
     - Saving at 6.944 ns
     - Saving at 6.25 ns
   * - ADJ_l, left and right neighbour of each lane
     - 36
     - 6, one per lane
     - 0.21 mW
     - 0.23 mW
   * - STRINGS and CHARGE
     - 8
     - 2
     - 0.05 mW
     - 0.05 mW

Each register then loads only in the cycle of its write and at a core
reset, as the gated banks do, and its value and readback do not change. The
savings, about 0.28 mW at 6.25 ns, exceed the copies' 0.05 mW, so the
changes together lower the power at both periods. The figures of the part
are those of the sign-off command's power check on the final layout; if the
savings cannot pay for the changes and the sizing, the miss stands in the
pending list with its figure, and the goal is not moved.

On layout M4 (runs C10 and C11) the five gated registers and their gates
take 0.020 mW at 6.944 ns where the same registers took 0.273 mW free in
M1 (run V2), a saving of 0.252 mW, and the copies of 20.2 take 0.055 mW at
6.944 ns and 0.061 mW at 6.25 ns, by the sign-off command's instance
tables. The block takes 77.10 mW at 6.944 ns (M1 77.21 mW, L4 77.53 mW) and
85.58 mW at 6.25 ns, 385.5 and 385.1 nJ a step.

IR drop is judged at each part's period and activity, since the current of
a step rises by 6.944 / 6.25 = 1.11 at 160 MHz: the 160 MHz configuration's
IR check reads its own power.

20.5 Step time
--------------

Every step of the 160 MHz part lasts 4.5 us, so the coefficient rules of
section 12, which assume a 5 us step, scale by 0.9 with it. The host programs
kq / 2^charge_shift = 9,007 / C for a cell of capacity C in Ah (10,008 / C at
5 us), and the RC-branch, hysteresis and thermal time constants of the same
register values are 10% shorter; a time constant is kept by scaling its
factor by 0.9. The engine's arithmetic does not depend on the step time.

20.6 Layout
-----------

The 2.0 layout keeps the floorplan, macro places, lane bands, power grid,
clock structure and spare cells of release 1.3. Three settings change, each
for a cause that a build showed. Every signal pin is placed from a list
generated from layout L4's DEF, since the placer's own pin places followed
the new netlist and moved 150 of the 160 pins. An SRAM's reference arrival
comes from the free registers within 150 um of its clock pin or, where none
is there, from the eight nearest, and its branch may lie up to 450 um away,
since at 6.25 ns the placer drew all of a lane's free registers away from
its SRAM's clock pin; the SRAM clocks still lead the registers around them
by 0.67 to 0.82 ns when the tree is built. The routed repair's setup margin is 0.15 ns, so that the
sign-off command reads at least +0.10 ns at the slow corner.

20.7 RTL freeze
---------------

The RTL of release 2.0 is frozen at commit dff2677, the three copies and
five gated registers of this section on the revision 2 RTL. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

21 Derivative of seven lanes
============================

Release 3.0 adds Rovuma-BSE 448, a derivative of the engine with seven
lanes, hardened as a macro of its own, rovuma_bse_448, on an outline of its
own. Its 448 cell slots serve testers of 1,000 V class packs, as two
parallel strings of up to 224 cells or as up to four strings. clk_core runs
at 6.25 ns with a setup uncertainty of 0.1875 ns, and a step of 720 cycles
lasts 4.5 us, as in the 160 MHz part (section 20).

The derivative is built from the same RTL. The define ROVUMA_BSE_448 gives
the top module the name rovuma_bse_448 and sets LANES to 7. There is no
wrapper level, so every instance path below the top (u_lane[N],
u_exchange, u_host_link and the SRAMs among them) is the same in both
macros. make LANES=7 with any target of the Makefile builds the derivative
in build/flow448. Its sign-off level rovuma_bse_448 has its own limits file
and its own design description, design_448.json. The define leaves the
six-lane netlist unchanged (equal checksums), and layout M4 still rebuilds
byte for byte.

The clocks, modes, port names, port budgets, insertion cap of 2.7 ns,
routing layers, IR-drop limit of 2%, scan plan (eight chains, full scan and
clock gating) and spare cell rules are those of release 2.0. The sections
below give what differs. The trial figures come from the trial synthesis
and the trial placement of the derivative, run T7.

21.1 Size
---------

The trial synthesis at 6.25 ns gave 93,083 cells, the seven SRAMs included,
with 17,004 registers and 2,237,339 um2. The SRAMs take 652,264 um2,
93,180.5 um2 each. The table below counts each unit with
scripts/cell_count.py (--lanes 7 and the kit's LEF for the areas), beside
the same count of the engine's synthesized netlist at 6.25 ns. Areas are
those of the synthesized cells before the scan flops replace the
flip-flops, rounded in each unit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Six lanes, cells (flip-flops)
     - Seven lanes, cells (flip-flops)
     - Seven lanes, area (um2)
   * - Lane, each of u_lane[0] to u_lane[6]
     - 10,025 (1,591)
     - 10,050 (1,591)
     - 162,224
   * - Lane multiplier, in each lane
     - 2,798 (178)
     - 2,796 (178)
     - 35,568
   * - Interpolation multiplier, in each lane
     - 2,155 (146)
     - 2,153 (146)
     - 27,608
   * - Rest of each lane
     - 5,072 (1,267)
     - 5,101 (1,267)
     - 99,048
   * - All lanes
     - 60,150 (9,546)
     - 70,350 (11,137)
     - 1,135,568
   * - Exchange network (u_exchange)
     - 5,548 (1,089)
     - 6,611 (1,171)
     - 110,357
   * - String solver (u_solver)
     - 6,025 (694)
     - 5,936 (694)
     - 83,998
   * - Packet decoder (u_decoder)
     - 3,489 (1,203)
     - 3,811 (1,338)
     - 89,962
   * - DAC stream (u_dac_stream)
     - 3,109 (1,256)
     - 3,057 (1,256)
     - 79,478
   * - Host link (u_host_link)
     - 2,515 (1,323)
     - 2,513 (1,323)
     - 76,352
   * - Sequencer (u_sequencer)
     - 307 (81)
     - 308 (81)
     - 6,022
   * - Core reset (u_core_reset)
     - 3 (3)
     - 3 (3)
     - 147
   * - Top-level glue
     - 308 (1)
     - 487 (1)
     - 3,547
   * - Design logic
     - 81,454 (15,196)
     - 93,076 (17,004)
     - 1,585,428

The derivative has 11,622 cells and 1,808 flip-flops more than the engine,
and the seventh lane takes 10,050 and 1,591 of them. The exchange network
holds the seventh lane's row of results and temperatures and its two
neighbour values in the spine (82 flip-flops) and adds a seventh term in
each string tree. The decoder holds 64 more bits in each of its staged and
committed bitmaps and one more ADJ register (135 flip-flops). The top level
adds 179 cells, mostly buffers and inverters that synthesis puts on the
wider buses between the units. The other units differ from the engine by
less than 90 cells and not in their flip-flops.

The limits of the derivative set a ceiling of 72,300 cells, about twice the
estimate of the Rovuma-BSE requirements scaled to seven lanes
(31,000 x 448 / 384 = 36,167). The design logic of 93,076 cells is 1.29
times that ceiling, as the engine's 81,454 cells are 1.31 times its ceiling
of 62,000, and for the same causes (section 2.1). The two multipliers take
4,949 of a lane's 10,050 cells, because the kit has no full-adder cell, and
each of the 17,004 flip-flops is a cell. A lane holds at most 64 slots, so
seven lanes are the fewest that give 448 slots, and the design is neither
cut nor padded to meet the estimate. The miss is kept as an open item of
sign-off with its figure, as the engine's is.

21.2 Outline
------------

The outline follows the rule of section 15.1. The core is 1.3 times as wide
as it is high, at 46% utilization, on whole rows and sites, where
utilization is the scan netlist's cell area and the SRAMs over the core.
The floorplan script computes it from the derivative's scan netlist, with
every flip-flop counted as its scan twin, as follows.

::

  A = 1,832,245 + 652,264                 = 2,484,509 um2
  H = sqrt(A / (0.46 x 1.3))              = 2,038.3 um, 539 rows of 3.78 um = 2,037.42 um
  W = 1.3 x 2,037.42                      = 2,648.6 um, 5,518 sites of 0.48 um = 2,648.64 um
  utilization = 2,484,509 / (2,648.64 x 2,037.42) = 46.0%

The die adds the margins of release 2.0 for the supply ring, 29.28 um on
each side in x and 22.68 um in y. The estimate made before the trial
synthesis was a core of about 2,642 x 2,032 um. The outline is compared
with layout M4 below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - M4 (six lanes)
     - Rovuma-BSE 448
   * - Scan netlist cells
     - 1,609,073 um2
     - 1,832,245 um2
   * - SRAM macros
     - 6, 559,083 um2
     - 7, 652,264 um2
   * - Core
     - 2,476.80 x 1,905.12 um
     - 2,648.64 x 2,037.42 um
   * - Rows and sites
     - 504 rows of 5,160 sites
     - 539 rows of 5,518 sites
   * - Utilization
     - 45.9%
     - 46.0%
   * - Die
     - 2,535.36 x 1,950.48 um
     - 2,707.20 x 2,082.78 um
   * - Spine between the columns' keep-outs
     - 867.8 um
     - 1,039.7 um

21.3 Tiles, bands and regions
-----------------------------

Seven tiles do not divide into two equal columns. The west column holds
lanes 0 to 3 in R0, each tile a quarter of the core height (about 509 um),
and the east column lanes 4 to 6 in MY, each tile a third (about 679 um),
from north to south. Every tile has its SRAM (784.48 um wide) at the top
with its pin edge south, and the keep-outs of section 15.2. The host link's
port registers sit at the west end of lane 1's band and the DAC stream's
output stage at the east end of lane 5's band, the middle tile of the east
column. The spine holds the same units as in the engine.

::

   north
   +------------------------+--------+------------------------+
   | SRAM 0 (R0)            |        | SRAM 4 (MY)            |
   | lane 0                 |        | lane 4                 |
   +------------------------+        |                        |
   | SRAM 1 (R0)            |        +------------------------+
   | host link | lane 1     | spine  | SRAM 5 (MY)            |
   +------------------------+        | lane 5 | DAC stream    |
   | SRAM 2 (R0)            |        |                        |
   | lane 2                 |        +------------------------+
   +------------------------+        | SRAM 6 (MY)            |
   | SRAM 3 (R0)            |        | lane 6                 |
   | lane 3                 |        |                        |
   +------------------------+--------+------------------------+
   south (clk_core, rst_core_n and scan pins at the spine)

A west band is about 358 um high and an east band about 528 um. A lane
region over the whole length of its band, as in the engine, would be filled
to about 0.77 in the west and 0.48 in the east. The derivative's lane
regions are sized instead for a fill of 0.54, within the 0.53 to 0.58 of
M4's lane regions at the floorplan. The floorplan script gives each lane
region the width

::

  w = A_lane / (0.54 x h)

where A_lane is the scan cell area of the lane outside its SRAM strip and h
is the height of the region, the band less the strip and the hold channel.
The region keeps the lane's datapath at the spine end of the band, and the
free rows of section 15.2 stay at the outer end.

- West lanes. h is 278.6 um and w 1,065.6 um, against 744.5 um of band
  between the free end and the column's keep-out. The regions therefore run
  321.1 um into the spine. Lane 1's region runs 396.4 um into it, because
  the host link's port slices take the west end of its band.
- East lanes. h is 448.7 um and w about 662 um, which fits the band. The
  regions keep their spine end and leave about 142 um of free rows at the
  outer end, where lane 5 also holds the DAC stream's port slices.

The spine is 1,039.7 um wide between the columns' keep-outs and keeps
643.2 um at its narrowest, beside lane 1's region. The floor of 250 um of
section 15.2 holds, and the floorplan script stops with an error below it.

The port regions of the derivative hold every cell on the path from a
signal pin to its first register, the top level's buffers included. They
are cut into slices of rows at most 38 um high beside the pins, seven at
the west edge from y 1,050.8 to 1,315.4 um and seven at the east edge from
y 771.1 to 1,020.6 um, so that every port register stays within the
distance of its budget (section 21.4).

The trial placement gave the densities below, against M4's placed regions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - M4
     - Rovuma-BSE 448
   * - Lane regions
     - 0.55 to 0.61
     - 0.56, 0.57, 0.56, 0.55, 0.56, 0.57, 0.56 (lanes 0 to 6)
   * - Spine
     - 0.35
     - 0.36
   * - SRAM strips
     -
     - 0.54 to 0.57

The global placement's routing estimate reads 6.50 over its top 1%,
against 4.55 in M4. Global routing of layout N1 left an overflow of 324,
247 of it on Metal2, which the detailed router cleared, and the router's
final DRC count is 0 (runs/trial_448.rst).

21.4 Pins
---------

Every signal pin keeps its edge, its layer and its order along the edge.
The derivative places its pins from a list of its own,
flow/settings/pin_places_448.tcl, which scripts/pin_places.py generates
from the engine's list and the tile positions of both floorplans. Each pin
keeps its offset from the middle of the band or spine that it faces, moved
by whole tracks. The engine's list is not changed. The pins of both lists
are compared below, as the span of pin centres along each edge from the
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 16 17 17

   * - Edge
     - Layer
     - Faces
     - Move
     - Span, engine (um)
     - Span, Rovuma-BSE 448 (um)
   * - West
     - Metal3
     - Lane 1's band
     - +321.30 um in y
     - y 731.22 to 1,007.16
     - y 1,052.52 to 1,328.46
   * - East
     - Metal3
     - Lane 5's band (lane 4 in the engine)
     - +65.94 um in y
     - y 706.02 to 952.98
     - y 771.96 to 1,018.92
   * - South
     - Metal2
     - Middle of the spine's south end, between lane 3's and lane 6's
       regions (x 1,154.9 to 1,873.4)
     - +246.72 um in x
     - x 1,008.48 to 1,526.88
     - x 1,255.20 to 1,773.60

The port paths keep the structure of section 18. The table below gives the
longest distance from a pin to its first register pin after the trial
placement (Manhattan) against the distance that the budget allows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Trial placement (um)
     - Budget (um)
   * - host_in\_*
     - 113.2
     - 200
   * - host_out\_*
     - 120.7
     - 200
   * - step_strobe
     - 73.3
     - At the pin (2.19 ns of wire)
   * - dac_tdata, dac_tlast, dac_tvalid
     - 89.6
     - 100
   * - dac_tready
     - 80.7
     - 100

21.5 Clock tree
---------------

The clock tree keeps the structure of section 17.1 below its taps. The
engine pairs a west and an east tile in each row and gives each row one tap
(three taps). The derivative's four west and three east tiles do not line
up, so each tile takes its own tap, seven in all. A west tap feeds its lane
and the part of the spine beside it, and an east tap feeds its lane alone.
The trunk runs up the spine from the clk_core pin to the median tap
height. The taps stand at the heights below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Column
     - Lanes, north to south
     - Tap height (um)
   * - West
     - 0, 1, 2, 3
     - 1,799.3, 1,277.6, 771.1, 272.2
   * - East
     - 4, 5, 6
     - 1,852.2, 1,079.2, 491.4

The insertion delay must stay at most 2.7 ns to every flop and SRAM clock
pin of both clocks at both corners. The core is 132 um taller and the spine
172 um wider than M4's, which adds about 270 um of trunk and branch to the
latest clk_core sink. M4 read 2.448 ns at the slow corner, so the
derivative is expected at about 2.55 to 2.6 ns, above the engine's plan of
2.4 ns but within the cap. Layout N1 measured 2.528 ns on clk_core and
1.510 ns on clk_fab at the slow corner, 1.112 and 0.691 ns at the fast
corner (own script).

21.6 Timing budgets
-------------------

The budgets are those of section 20.1 at 6.25 ns. A path inside one region
has about 4.95 ns of logic and wire and a path from the spine to a lane
about 4.84 ns. The later sinks add about 0.03 ns to the derates between
the spine and a lane, whose trees divide near the top.

The clock tree assigns its sinks to branches by place (section 21.5), and a
west lane's region runs into the spine, so 412 to 519 flip-flops of each
west lane sit on the spine's branch of their tile's tap, 67 of lane 3's
146 interpolation multiplier flip-flops among them. A path inside a west
lane can therefore run between the two branches, and such paths are
budgeted as paths from the spine to a lane, at about 4.84 ns. The lane
groups of the routed layouts are judged against that budget.

Two groups grow with the die. The string-current broadcast and the
configuration registers run from the spine to every lane, and the farthest
lane is farther away. The east column sits 86 um farther from the middle of
the spine, and the corner tiles up to 66 um farther north and south. The
exchange network's trees take seven terms instead of six. Seven terms, as
six, need three levels of two-input adders, so each tree keeps its one
cycle and the reduction stays within the six cycles of section 8. A tree
sum is at most 7 x 65,535 = 458,745, within its 19 bits, and a string sum
after 64 rows at most 29,359,680, so the bounds of section 19.2 hold at
seven lanes.

The trial placement times the clocks as ideal, at the slow corner in func
at 6.25 ns, with placement parasitics. Its worst setup slack is +0.232 ns
with no negative slack, against +0.166 ns for M4 after placement, and
every group has more than +0.10 ns, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group (from, to)
     - Worst setup (ns)
     - Note
   * - SRAM read to lane
     - +0.232
     - 1,778 endpoints. The SRAM clock lead of 0.8 ns comes with the
       clock tree
   * - Solver
     - +0.339
     -
   * - Exchange
     - +0.352
     -
   * - Lane
     - +0.363
     -
   * - Exchange to solver
     - +0.452
     -
   * - Decoder to solver
     - +0.776
     -
   * - DAC stream
     - +0.802
     -
   * - Decoder to lane
     - +0.853
     - The configuration broadcast to lane 6

In layout M1 the decoder's configuration registers lost 0.58 ns between the
clock tree stage and the routed layout, more than any other group, because
their wires cross the spine (run M1). In the routed layout N1 (make
LANES=7 paths) the configuration broadcast binds as expected: the decoder's
bin thresholds into lane 2's curve_bin register read +0.271 ns at the slow
corner, the lane group +0.478 ns and the solver +0.484 ns, and hold at the
fast corner reads +0.090 ns on the lanes' SRAM inputs.

21.7 Power
----------

The derivative keeps the energy per step of the engine for each slot. Its
goal is 388 nJ x 448 / 384 = 452.7 nJ a step, which is 100.6 mW at 160 MHz
in the power window, checked by the sign-off command's power check over the
same ten steps of the workload. Layout M4 took 85.58 mW at 6.25 ns. If every
unit grew with the lane count, that would give 99.8 mW. The host link,
sequencer, solver and DAC stream do not grow, but the tree and wires are
longer, so the margin is small. The sign-off command's power check
measured 98.36 mW (442.6 nJ a step) on layout N1 in run C12, 2.24 mW below
the goal, and its static IR drop at that power is 0.624 mV on VDD and
0.541 mV on VSS, 0.052% of the supply.

21.8 Step time
--------------

The lanes run in lockstep, so the sweep takes 64 windows of eight cycles
at any lane count, and the step schedule of section 10 is unchanged. The
plan needs at most 660 cycles, and a step is expected at about 656 cycles,
as the bench measures for the engine at 6.25 ns, within the 720 of a 4.5 us
step. The DAC frame has 16 x 7 + 2 = 114 beats, and the 112 voltage beats
leave the gearbox during the sweep at 1.75 beats a row.

The bench's workload run measures two figures. step_cycles counts the
clk_core cycles from the capture of the rising strobe at its pin register
to the acceptance of the step's last DAC beat with dac_tready held high,
and must not exceed 720. slots_per_step is the number of cell voltages
delivered in a step, the smallest over the run, and must be 448. Both are
given by the bench's workload run on the derivative: 654 cycles and 448
slots on the RTL at 6.25 ns. The
coefficient rules of section 20.5 for a 4.5 us step apply unchanged.

21.9 Test cases
---------------

The testbench runs the twelve runs of section 19.1 on the derivative, with
the define ROVUMA_BSE_448 set in its design description. It expects INFO to
read seven lanes. The replay runs read cases of their own for seven lanes,
tests/cases/NAME_lanes7_host.mem and NAME_lanes7_expect.mem, which
model/make_cases.py writes with --lanes 7. The six-lane cases keep their
names. In the workload and slowrates cases each of the two strings holds
half the cells, 224 at seven lanes. The cases give the lanes a ring of
neighbours with both end values out of range. Lane 0's left neighbour is 7,
out of range at every lane count, and the last lane's right neighbour is
the lane count itself, the first value out of range (7 at seven lanes).

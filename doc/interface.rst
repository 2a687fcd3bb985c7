======================
Rovuma-BSE interface
======================

1 Ports
=======

Rovuma-BSE is made as two macros from one RTL. The engine, rovuma_bse, has
six lanes and is made as two parts on one layout, which differ only in the
period of clk_core: the 144 MHz part of the requirements, with 720 cycles in
a 5 us step, and the 160 MHz part, with 720 cycles in a 4.5 us step (a
222.2 kHz step rate). Rovuma-BSE 448, the macro rovuma_bse_448, has seven
lanes and the clocks of the 160 MHz part. Every rule of this document holds
for all three, in cycles of clk_core where it counts cycles. The values that
depend on the lane count LANES are given in section 1.1.

Rovuma-BSE has the ports below. Every input and output is registered next to its
pin, with no logic before an input's register or after an output's register, and
a tready input feeds only a skid buffer. Budgets are the external delays of the
Rovuma-BSE requirements, Targets, and count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 13 9 12 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - clk_core
     - in
     - 1
     -
     - South
     -
     - Core clock, 6.25 ns (160 MHz part and Rovuma-BSE 448) or 6.944 ns
       (144 MHz part) in func, 40 ns in shift
   * - rst_core_n
     - in
     - 1
     - async
     - South
     -
     - Core reset, active low
   * - clk_fab
     - in
     - 1
     -
     - West
     -
     - Fabric clock, 10 ns in func, 40 ns in shift, asynchronous to clk_core
   * - rst_fab_n
     - in
     - 1
     - async
     - West
     -
     - Fabric reset, active low
   * - host_in_tdata
     - in
     - 32
     - clk_fab
     - West
     - 4.5 ns
     - Host packet word
   * - host_in_tvalid
     - in
     - 1
     - clk_fab
     - West
     - 4.5 ns
     - Host beat valid
   * - host_in_tlast
     - in
     - 1
     - clk_fab
     - West
     - 4.5 ns
     - Last beat of a host packet
   * - host_in_tready
     - out
     - 1
     - clk_fab
     - West
     - 4.5 ns
     - Block accepts a host beat
   * - host_out_tdata
     - out
     - 32
     - clk_fab
     - West
     - 4.5 ns
     - Response word
   * - host_out_tvalid
     - out
     - 1
     - clk_fab
     - West
     - 4.5 ns
     - Response beat valid
   * - host_out_tlast
     - out
     - 1
     - clk_fab
     - West
     - 4.5 ns
     - Last beat of a response
   * - host_out_tready
     - in
     - 1
     - clk_fab
     - West
     - 4.5 ns
     - Host accepts a response beat
   * - step_strobe
     - in
     - 1
     - clk_core
     - West
     - 3.5 ns
     - Step strobe from the timebase
   * - dac_tdata
     - out
     - 64
     - clk_core
     - East
     - 2.8 ns
     - DAC frame beat
   * - dac_tvalid
     - out
     - 1
     - clk_core
     - East
     - 2.8 ns
     - DAC beat valid
   * - dac_tlast
     - out
     - 1
     - clk_core
     - East
     - 2.8 ns
     - Last beat of a DAC frame
   * - dac_tready
     - in
     - 1
     - clk_core
     - East
     - 2.8 ns
     - DAC channel sequencer accepts a beat
   * - scan_en
     - in
     - 1
     - test
     - South
     - shift only
     - Scan enable, also the clock gates' test enable
   * - scan_mode
     - in
     - 1
     - test
     - South
     - shift only
     - Scan mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     - test
     - South
     - shift only
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - test
     - South
     - shift only
     - Scan chain outputs

1.1 Lane count
--------------

The two macros have the same ports, registers, packets and rules. The values
below depend on LANES, which INFO reports. A DAC frame holds the cell
voltages, four to a beat in cell order, and then total beats A and B
(Rovuma-BSE specification, section 11).

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Item
     - Rule
     - rovuma_bse (6 lanes)
     - rovuma_bse_448 (7 lanes)
   * - Cell slots
     - 64 x LANES
     - 384
     - 448
   * - Place of cell n
     - Lane n mod LANES, slot n div LANES
     - Cell 383 in lane 5, slot 63
     - Cell 447 in lane 6, slot 63
   * - Lane of MEM_WRITE and MEM_READ
     - 0 to LANES - 1, others malformed
     - 0 to 5
     - 0 to 6
   * - INFO[3:0]
     - LANES
     - 6 (INFO reads 32'h00000206 in revision 2)
     - 7 (INFO reads 32'h00000207)
   * - BITMAP packet
     - 1 + 2 x LANES beats, cells 0 to 64 x LANES - 1
     - 13 beats, cells 0 to 383
     - 15 beats, cells 0 to 447
   * - ADJ_l registers
     - 0x20 to 0x20 + LANES - 1
     - 0x20 to 0x25
     - 0x20 to 0x26
   * - ADJ values that act as l
     - LANES or more
     - 6 and 7
     - 7
   * - DAC frame
     - 16 x LANES voltage beats and 2 total beats
     - 96 + 2 = 98 beats
     - 112 + 2 = 114 beats
   * - Step
     - 720 cycles of clk_core
     - 5 us at 6.944 ns, 4.5 us at 6.25 ns
     - 4.5 us at 6.25 ns

2 AXI4-Stream rules
===================

The host ports and the DAC port are AXI4-Stream links without tkeep, tstrb, tid,
tdest or tuser, so every beat is a full word. A beat is transferred at a rising
edge of the port's clock at which tvalid and tready are both 1. A packet is the
beats up to and including the one with tlast.

The block keeps the rules below as a master (host_out\_ and dac\_).

- Once tvalid is 1, tvalid, tdata and tlast stay unchanged until the beat is
  accepted. The only exceptions are rst_fab_n, which clears host_out_tvalid at
  a clk_fab edge, and rst_core_n, which clears dac_tvalid (section 9).
- tvalid never waits for tready, and no output depends on tready within a cycle.
- Beats of one packet are never interleaved with beats of another.

As a slave (host_in\_) the block may raise host_in_tready before host_in_tvalid
and may lower it without a transfer. It expects the host to keep the master
rules above. host_in_tready is 0 at every clk_fab edge at which any logic between
host_in and the packet parser is in reset, for either reset. A reset closes the
port two clk_fab edges after its fall, before it reaches that logic, and the
beats transferred at those two edges are lost (sections 9.2 and 9.3).

3 Host packets
==============

Host packets are sequences of 32-bit words on host_in. The first word of a
packet is its header, with the fields below. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Use
   * - 31:28
     - op
     - Operation code
   * - 26:24
     - lane
     - Lane of a MEM_WRITE or MEM_READ, ignored otherwise
   * - 15:8
     - address
     - Register address, or SRAM word address 0 to 255

The operations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 40 24

   * - op
     - Name
     - Beats
     - Words after the header
     - Response
   * - 0x1
     - REG_WRITE
     - 2
     - data
     - none
   * - 0x2
     - REG_READ
     - 1
     -
     - header, data
   * - 0x3
     - MEM_WRITE
     - 3
     - data[31:0], data[63:32]
     - none
   * - 0x4
     - MEM_READ
     - 1
     -
     - header, data[31:0], data[63:32]
   * - 0x5
     - LOAD
     - 2
     - load current in bits 23:0 (signed, 100 uA), bits 31:24 ignored
     - none
   * - 0x6
     - BITMAP
     - 1 + 2 x LANES (13 or 15)
     - words j = 0 to 2 x LANES - 1, bit i of word j is the balancing bit of
       cell 32j + i
     - none

A packet is acted on only when its tlast beat arrives at the expected count, and
then as a whole. Writes, LOAD and BITMAP are applied in the cycle in which the
tlast beat is consumed. LOAD and BITMAP are assembled in a staging copy and
committed to the committed copy in that one cycle. Packets are handled strictly
in order, one at a time.

A packet is malformed in the cases below. It is then discarded through its tlast
beat and PACKET_ERRORS increments (saturating). A malformed REG_READ or MEM_READ
gets a one-beat ERROR response after its tlast beat has been consumed, and other
malformed packets get no response.

- The op is not one of 0x1 to 0x6.
- tlast comes before the expected beat, or the expected last beat has tlast 0.
- The lane of a MEM_WRITE or MEM_READ is LANES or more.
- A REG_WRITE addresses an undefined or read-only register.
- A REG_READ addresses an undefined register.

4 Responses
===========

Responses are sent on host_out in the order of their requests. The response
header has the fields below, and all other bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Value
   * - 31:28
     - op
     - op of the request
   * - 26:24
     - lane
     - bits 26:24 of the request, for every op
   * - 23:20
     - status
     - 0 OK, 1 ERROR, 2 ABORT
   * - 15:8
     - address
     - address of the request

The responses are listed below. The last beat of every response has tlast 1.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Response
     - Beats
     - Words
   * - REG_READ
     - 2
     - header (status OK), register value
   * - MEM_READ
     - 3
     - header (status OK), data[31:0], data[63:32]
   * - ERROR
     - 1
     - header with status ERROR
   * - ABORT
     - 1
     - 32'hF2000000 (op 0xF, status ABORT, lane and address 0)

5 Registers
===========

The registers have 8-bit addresses and 32-bit data. Unlisted bits read 0 and are
ignored on writes, and every field resets to 0 unless given otherwise. Only a
core reset resets them. The signed and unsigned formats are those of the Rovuma-BSE
specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - [0] run. [1] clear, which on a write of 1 clears OVERRUN_COUNT,
       DROPPED_FRAMES, PACKET_ERRORS and STATUS.dac_overflow, and reads 0
   * - 0x01
     - STATUS
     - RO
     - [0] busy (step in progress), [1] dac_overflow (sticky), [2] run,
       [3] overrun (sticky, revision 2 only; section 5.1)
   * - 0x02
     - OVERRUN_COUNT
     - RO
     - [15:0] strobes ignored because a step was in progress, saturating
   * - 0x03
     - DROPPED_FRAMES
     - RO
     - [15:0] DAC frames dropped whole, saturating
   * - 0x04
     - PACKET_ERRORS
     - RO
     - [15:0] malformed packets, saturating
   * - 0x05
     - STEP_COUNT
     - RO
     - [15:0] steps started since the core reset, wrapping
   * - 0x06
     - INFO
     - RO
     - [3:0] LANES (6 or 7, section 1.1), [15:8] version: 8'h01 in
       revision 1, 8'h02 in revision 2 (section 5.1)
   * - 0x10
     - AMBIENT
     - RW
     - [11:0] ambient temperature, signed, 1/16 C
   * - 0x11
     - RC
     - RW
     - [15:0] rc_factor, [20:16] rc_shift
   * - 0x12
     - HYST
     - RW
     - [15:0] hyst_rate, [20:16] hyst_shift
   * - 0x13
     - HEAT
     - RW
     - [15:0] heat_coef, [20:16] heat_shift
   * - 0x14
     - COOL
     - RW
     - [15:0] cool_coef, [20:16] cool_shift
   * - 0x15
     - COUPLE
     - RW
     - [15:0] couple_coef, [20:16] couple_shift
   * - 0x16
     - CHARGE
     - RW
     - [4:0] charge_shift
   * - 0x17
     - BLEED
     - RW
     - [15:0] bleed current, unsigned, 100 uA
   * - 0x18
     - BIN0
     - RW
     - [11:0] th0, signed, 1/16 C
   * - 0x19
     - BIN1
     - RW
     - [11:0] th1, signed, 1/16 C
   * - 0x1A
     - BIN2
     - RW
     - [11:0] th2, signed, 1/16 C
   * - 0x1B
     - STRINGS
     - RW
     - [2:0] active string count, values above 4 act as 4
   * - 0x20 + l (l < LANES)
     - ADJ_l
     - RW
     - [2:0] left neighbour lane, [6:4] right neighbour lane, both reset to l.
       A value of LANES or more acts as l
   * - 0x30
     - LOAD_CURRENT
     - RO
     - [23:0] committed load current
   * - 0x31 to 0x34
     - STRING_CURRENT0 to 3
     - RO
     - [23:0] broadcast string currents of the current step
   * - 0x38 to 0x3B
     - VSUM0 to 3
     - RO
     - [31:0] voltage sum of string s (section 8.11)
   * - 0x3C to 0x3F
     - RSUM0 to 3
     - RO
     - [31:0] resistance sum of string s (section 8.11)

Writing CONTROL.run = 0 stops the engine at the end of the current step, so a
step in progress completes. A core reset also clears the committed and staged
load current and bitmap, VSUM, RSUM and the string currents.

5.1 Revisions
-------------

Two revisions of the block answer on this interface. Revision 1 is releases
1.0 to 1.3; revision 2 is releases 1.4 and 1.4.1, both made from release
1.3's layout by a change of the metal layers alone, which differ in their
layers and scan but not at the ports or registers, and release 2.0, whose
RTL holds revision 2 and whose layout is new. Release 3.0 keeps revision 2
in both macros. Software tells the revisions apart by INFO.version.
Every register, field and rule of this document applies to both revisions,
except for the fields below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Field
     - Revision 1 (INFO.version 8'h01)
     - Revision 2 (INFO.version 8'h02)
   * - INFO[15:8], version
     - 8'h01
     - 8'h02
   * - STATUS[3], overrun
     - Unlisted: reads 0
     - Sticky overrun flag, by the rules below
   * - STATUS[31:4]
     - Read 0
     - Read 0

In revision 2, STATUS.overrun follows these rules.

- It is set by every rising edge of step_strobe that section 7 counts as an
  overrun (run = 1 and a step in progress in the sample cycle), in the same
  edge that increments OVERRUN_COUNT. It is also set when OVERRUN_COUNT is
  already saturated at 16'hFFFF and does not change.
- It stays set until a CONTROL write with clear = 1 clears it, under the rule
  of the counters (section 8.10): the clear acts in the cycle after the
  write's tlast beat is consumed, an overrun in the write's own cycle or
  earlier is cleared, and an overrun in the cycle in which the clear acts is
  kept, so the flag stays set.
- It is reset to 0 by the core reset alone (section 9.2). A fab reset alone
  does not change it (section 9.3).

Host software that reads STATUS once a step thus sees every ignored strobe
since its last clear without comparing OVERRUN_COUNT with an earlier value.
In revision 1 the host compares OVERRUN_COUNT with the value that it last
read.

6 Host access to the SRAM
=========================

MEM_WRITE and MEM_READ reach the SRAM of the lane in the header, at the word
address in the header. The word map is given in the Rovuma-BSE specification,
section 4. A MEM_WRITE carries the bit mask below. The engine owns the state
fields while CONTROL.run = 1 or a step is in progress (STATUS.busy = 1), judged
in the cycle in which the write's tlast beat is consumed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Address
     - run = 1 or busy = 1
     - run = 0 and busy = 0
   * - 2s (state word)
     - Dropped, no SRAM write, not an error
     - Full mask
   * - 2s + 1 (second word)
     - Bits 61:44 only (kq and sn)
     - Full mask
   * - 128 to 255 (curve table)
     - Full mask
     - Full mask

A MEM_READ returns the whole word. The engine writes word 2s with the full mask
and word 2s+1 under mask bits 43:0, so the host's bits 61:44 and the engine's
bits 43:0 never overlap.

7 Step strobe
=============

step_strobe is registered at its pin in clk_core. The sequencer detects a rising
edge in the cycle after the pin register captures a 1 that follows a 0. This is
the strobe's sample cycle. Edge detection runs in every cycle whatever the run
bit, so a strobe that is already high when run is set does not start a step. The
strobe must stay high for at least one clk_core cycle and low for at least one
cycle before its next rising edge.

The outcome of a rising edge depends on the state in its sample cycle, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - State in the sample cycle
     - Outcome
   * - Core reset active
     - Ignored, not counted
   * - run = 0
     - Ignored, not counted, also while a step completes
   * - run = 1, step in progress
     - OVERRUN_COUNT increments (saturating), otherwise ignored; in revision
       2, STATUS.overrun is set (section 5.1)
   * - run = 1, no step in progress
     - A step starts

A step is in progress (STATUS.busy = 1) from the sample cycle of its strobe
through the cycle in which its first total beat (A) is written into the DAC
FIFO, or would be written when its frame is dropped. Total beat B is written in
the next cycle. A beat written into the DAC FIFO in cycle t is on the pins in
cycle t + 2 when the FIFO, the output register and the skid buffer are empty. A
rising edge detected in the cycle after that of total beat A starts the next
step. A REG_WRITE to CONTROL whose tlast beat is consumed in the sample cycle
takes effect after it, so the edge is judged by the old run bit. The step
schedule and the step_cycles figure are given in the Rovuma-BSE specification,
section 10.

8 Shared resources and ordering
===============================

Requests can meet on one address or resource in the cases below. Each case gives
the outcome, or states that the order is free.

8.1 Host and engine on one SRAM word
------------------------------------

While the engine owns the state fields the masks of section 6 keep the host off
them. A
MEM_WRITE of kq or sn takes effect the next time the engine reads the slot's
second word. A MEM_READ returns the state as last written back. While running,
words 2s and 2s+1 are read by separate packets, so they can come from different
steps.

Host writes are full mask only while run = 0 and no step is in progress. After
run is cleared the step in progress completes with the masks still applied, so
the host never overwrites a state that the engine is integrating. To write
states the host clears run and waits for STATUS.busy = 0.

8.2 A slot in flight
--------------------

A slot is in flight from the read of its words until its write-back. A host
access to either word of a slot in flight waits until the slot has been written
back and is then performed in a later host cycle of the lane. A host write is
therefore never lost under a write-back, and a readback returns the written-back
state. Curve entries are never in flight, so accesses to them do not wait.

8.3 Curve-table write during a sweep
------------------------------------

A curve write takes effect in its own lane for the cells whose curve reads come
after the write, and earlier cells of the same step use the old entry. Cells are
read in slot order, so the split is by slot. The two curve reads of one cell are
in consecutive cycles without a host cycle between them, so one cell never sees
one write in part. An update of several entries, or of the copies in several
lanes, can be seen in part by one step. The host writes the curve tables with
run = 0 and STATUS.busy = 0 to avoid this.

8.4 Configuration write during a step
-------------------------------------

The coefficient registers (0x10 to 0x1B and ADJ_l) feed the lanes, the solver
and the exchange network directly, except AMBIENT, which reaches the lanes
through a copy one cycle after the register is written. A write applied while
a step is in progress can be seen by part of that step, and each cell of that
step uses the whole old or the whole new value of each register, so the order is
free within that step. Every step that starts after the write's tlast beat has
been consumed uses the new value.

8.5 Strobe during a busy step, with run = 0, or in reset
--------------------------------------------------------

A strobe during a busy step is counted in OVERRUN_COUNT and otherwise ignored,
and the step in progress is not disturbed. A strobe with run = 0, or while the
core domain is in reset, is ignored and not counted (section 7). A fab reset
alone has no effect on strobes.

8.6 Packet commit in the strobe's sample cycle
----------------------------------------------

The step latches the committed load current and bitmap in the cycle after its
sample cycle. A LOAD or BITMAP packet whose tlast beat is consumed in the sample
cycle is committed first, so that step uses it. A step never uses part of a
packet. Because packets cross an asynchronous FIFO, the port timing fixes the
commit cycle only to within a few core cycles, so at the ports a packet that ends
near the strobe applies to that step or to the next, and never in part.

8.7 LOAD or BITMAP packet still arriving at the strobe
------------------------------------------------------

A LOAD or BITMAP packet whose tlast beat has not been consumed by the sample cycle
is not committed, and the step uses the previous committed copy. The packet
applies from the next step after its commit. A malformed LOAD or BITMAP is never
committed.

8.8 Responses and back-pressure on host_out
-------------------------------------------

With host_out_tready high and no packet ahead of it, the first beat of a
REG_READ response is accepted at most 6 clk_fab cycles plus 8 clk_core cycles
after the clk_fab edge at which the read's tlast beat is accepted. A MEM_READ
takes at most 6 clk_fab cycles plus 50 clk_core cycles, the wait for a slot in
flight (section 8.2) included.

A read whose response does not fit into the transmit FIFO waits, and every later
packet waits behind it, LOAD and BITMAP included. The receive FIFO then fills and
host_in_tready falls. No beat is lost, so the host must accept responses to keep
its load current and bitmap packets flowing.

8.9 Full DAC FIFO
-----------------

The DAC output FIFO has 16 entries. The output register and the skid buffer at
the pins hold one beat each and are not counted. Two entries are kept for the
total beats, with the rules below.

- At the latch of a step, if fewer than two entries are free, the whole frame of
  that step is dropped. No beat of it is sent, DROPPED_FRAMES increments
  (saturating), and STATUS.dac_overflow is not changed. The step itself runs and
  updates the cells as usual.
- Otherwise a voltage beat is written only while more than two entries are free.
  The first voltage beat that finds two or fewer free is dropped, and so is every
  later voltage beat of that step, even if room frees up. STATUS.dac_overflow is
  then set and stays set until cleared.
- The two total beats of a frame that was not dropped whole are always written.
  In a truncated frame, bit 26 is set in all four totals.

Every frame that is sent therefore ends with total beat B and dac_tlast, and a
truncated frame holds a prefix of its voltage beats in cell order. With
dac_tready held high, or high in at least one cycle of every three, no beat is
ever dropped.

8.10 Status counters and clear
------------------------------

A CONTROL write with clear = 1 is applied in the cycle in which its tlast beat
is consumed, like every write, and the clear acts on OVERRUN_COUNT,
DROPPED_FRAMES and STATUS.dac_overflow, and in revision 2 on STATUS.overrun,
in the cycle after it. An event in the
write's own cycle or earlier is cleared. An event in the cycle in which the
clear acts is kept, so the counter restarts at 1 and dac_overflow stays set,
and no event after the write is lost to the clear. PACKET_ERRORS is cleared in
the write's own cycle, which no packet error can share, since packets are
handled one at a time. The overrun run of the testbench applies a clear with
an overrun strobe two cycles before, one cycle before, in, one cycle after and
two cycles after the write's cycle, and checks OVERRUN_COUNT for each. The
counters saturate at 65,535. STEP_COUNT wraps and is cleared only by a core
reset. A CONTROL write with run and clear both 1 does both.

8.11 Register reads of changing values
--------------------------------------

A REG_READ returns the register's value in the cycle in which the response is
formed. An event in that same cycle may or may not be included, so that order is
free. VSUM and RSUM read the string accumulators. They hold the sums of the last
completed sweep while no step is in progress and during the latch, solve and
broadcast phases, and running sums during a sweep. STRING_CURRENT0 to 3 change
in the broadcast phase of each step.

9 Resets
========

9.1 Minimum length
------------------

Either reset must be held low for at least 100 ns in func with both clocks
running, and once released it must stay high as long before it is asserted
again. A raw reset is captured by the first flop of its clk_fab synchronizer
within one cycle of clk_fab and passes two flops there. Its clk_fab copy passes
two flops in clk_core, and the core reset and the link reset one more. The link
reset returns through two flops in clk_fab.

The length is set by that return. After a release, host_in_tready rises only on
the returned link reset, so the link reset must have fallen and returned before
the release reaches host_in_tready's pin register. The part of the loop in
clk_core (two crossings of at most 3.0 ns, a setup time each and three cycles
of clk_core) takes at most 27.6 ns for the 144 MHz part and 25.5 ns for the
160 MHz part, less than three cycles of clk_fab. The returned link reset
therefore falls at most four clk_fab edges after the edge at which the reset
clears the clk_fab side, while the release reaches the pin register at the
second clk_fab edge after the one that captures it. The reset must therefore
last four cycles of clk_fab plus a setup and a hold time, 40.4 ns, and 100 ns
leaves about 60 ns. Each FIFO side stays in reset until the other side has
left it, so the pointer clears need less. Both resets may be asserted at any time, alone or together, and released
in any order. In shift mode the tester holds both resets high, and a scan test
ends with both resets held low for the minimum length in func, as at power-up.

9.2 Core reset alone
--------------------

rst_core_n first reaches the host link and then the core domain. Counting the
clk_fab edges after its fall from 1, the fall is captured at edge 1 and clears
the host link's clk_fab side after edge 2. From edge 3 until after the release
(section 9.5), host_in_tready is 0 at every clk_fab edge and the clk_fab sides
of both host FIFOs are held in reset. A fall within the setup and hold time of a clk_fab edge can be
captured at that edge or the next, so it reaches the host link one edge earlier
or later. The core domain takes the reset from clk_fab, synchronously. Counting
from 1 the clk_core edges from the first at which clk_core's synchronizer takes
the reset, which is the first or the second after clk_fab edge 2, SRAM accesses
stop at edge 3 and every other core register is reset at edge 4, so every SRAM
access is either whole or absent. A core reset has the effects below.

- The engine stops, the run bit is cleared, and every register of section 5
  returns to its reset value. STEP_COUNT restarts at 0.
- SRAM contents are kept. A step in progress is abandoned. Slots written back
  before the reset hold the new step's state and later slots the previous
  step's. A window writes the state word of one slot and then the second
  word of the slot before it, so one slot, or two neighbouring slots when
  the reset falls between these two writes, can hold a new state word with
  the old second word.
- The DAC port goes idle (dac_tvalid 0) and its FIFO is cleared. A frame in
  progress is cut without dac_tlast.
- The beats transferred at clk_fab edges 1 and 2 are lost, and so are packets
  not yet parsed and responses not yet presented at the pins. A beat
  transferred before the fall may still be parsed before the core domain is
  reset. A packet whose tlast beat was accepted before the fall may or may not
  have been applied, so the host reads back or repeats it.
- The host_out beat presented at clk_fab edge 3 is the one on the pins. It
  stays unchanged until accepted. If the last beat presented had tlast 0, the
  block sends one ABORT beat after it, before any later response.
- If a host_in packet was open at the reset (a beat with tlast 0 transferred
  at edge 2 or earlier, its tlast not yet), the beats after the reset are
  accepted and discarded through the next tlast and not counted in
  PACKET_ERRORS. A packet that starts after the reset is never discarded.

The host then rewrites the configuration registers and sets run. The first step
after the reset has step number 0 and no active string (Rovuma-BSE
specification, section 9).

9.3 Fab reset alone
-------------------

rst_fab_n passes a two-flop synchronizer in clk_fab. Counting the clk_fab
edges after its fall from 1, it clears the host link's clk_fab registers
after edge 2, so host_out_tvalid and host_in_tready are 0 from edge 3, one
edge earlier or later when the fall comes within the setup and hold time of a
clk_fab edge. Until then the host link runs on, and a beat presented stays
unchanged. The clk_core side of the link (the packet parser, the response
generator and the core sides of both FIFOs) takes the reset from clk_fab.
Counting the clk_core edges as in section 9.2, the receive FIFO's reads stop at
edge 3 and the rest is reset at edge 4. It has the effects below.

- The beats transferred at clk_fab edges 1 and 2 are lost.
- Both host FIFOs are cleared, and the packet parser and the response generator
  are reset. A packet in progress is lost, and a staged LOAD or BITMAP is not
  committed. A packet whose tlast beat was accepted before the reset may or may
  not have been applied, so the host reads back or repeats it.
- A response in progress is lost without an ABORT beat.
- The packet-open flag is cleared. The host must start a new packet after the
  reset.
- The configuration registers, the status counters and flags (STATUS.overrun
  in revision 2 included), the committed load current and bitmap, the SRAM
  and the engine are not affected, and steps and DAC frames continue.

9.4 Both resets together
------------------------

With both resets low, or one asserted while the other is low, the effects of
sections 9.2 and 9.3 both apply. The packet-open flag is cleared by the fab
reset, so no beat is discarded after the release. A fab reset also cancels an
ABORT beat not yet presented when it clears the pins. The host link is usable
only after both resets are released.

9.5 First access after a reset
------------------------------

host_in_tready rises once clk_fab has seen the clk_core side of the link leave
reset, just after the eighth clk_fab edge after the later of the two releases
at the latest. A beat presented in the first cycle after a release is held by the
host until host_in_tready rises and is then accepted. The first complete packet
after the release is parsed, except for the discard of section 9.2 after a core
reset that cut a packet. Register reads after a core reset return the reset
values. A strobe in the first cycle after a core reset is ignored, because run
is 0, and the first DAC frame after a core reset belongs to the first step after
run is set.

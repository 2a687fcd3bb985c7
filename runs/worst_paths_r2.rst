==========================================
Run R2: worst setup and hold paths
==========================================

``make paths`` times run R2's final database in func mode on its own
extraction (maximum RC at the slow corner, minimum RC at the fast one),
and lists the twenty worst endpoints over all path groups
(``flow/paths.tcl``). Logic is the sum of the cell arcs of the data path,
wire the sum of the net arcs into cell inputs. A path crosses the spine
when its first and last cell lie in different parts of the die (west lane
column, spine, east lane column); the spine runs from x = 833.8 to
1,701.7 um. Sign-off read +0.305 ns on the worst of them (run C1), against
+0.126 ns at run S3.

1 Setup at the slow corner
==========================

.. code-block:: text

   slack  logic   wire stages fanout from  to    spine startpoint -> endpoint
   0.291  6.111  0.013   3     3    east  east  no    u_lane[5].lane.memory.macro -> u_lane[5].lane.curve_low[4]
   0.295  6.107  0.014   3     3    east  east  no    u_lane[5].lane.memory.macro -> u_lane[5].lane.curve_high[15]
   0.411  5.128  0.111  14     6    spine west  yes   u_decoder.access_addr[4] -> u_lane[2].lane.mask_gate.gate
   0.420  6.025  0.010   3     3    west  west  no    u_lane[2].lane.memory.macro -> u_lane[2].lane.state_capture[62]
   0.487  5.671  0.111  16     6    spine west  yes   u_decoder.access_addr[4] -> u_lane[2].lane.memory_enable
   0.502  5.756  0.019  35     4    east  east  no    u_lane[5].lane.interpolation_multiplier.rounded[1] -> u_lane[5].lane.temperature_partial[39]
   0.505  5.859  0.016  35     7    east  east  no    u_lane[3].lane.lane_multiplier.rounded[38] -> u_lane[3].lane.lane_a[22]
   0.506  5.716  0.012  34     4    west  west  no    u_lane[2].lane.dither_copy[0] -> u_lane[2].lane.temperature_partial[39]

Three groups make up the twenty.

SRAM read data (14 of 20, +0.291 to +0.505 ns). The SRAM's clock-to-output
takes 5.542 ns of the 6.944 ns period at 1.08 V and 125 C with the 5%
derate, and two sg13g2_buf_1 that repair placed on the read data net for
its 64 fF limit take 0.57 ns more. Wire is under 0.02 ns and every path
stays in its lane, so neither the spine nor crowding in a lane band limits
them. The SRAM is also clocked 76 ps after the capture register (1.923
against 1.847 ns on the worst path). Next to try: one stronger buffer at
the pin in place of the two sg13g2_buf_1, and the SRAM clock pins hung
ahead of the lane's register tree, which gains on these paths and on hold
into the SRAM together, since its inputs have more than 4.9 ns of setup to
spare (``make sram-pins``).

Configuration decode into a lane (2 of 20, +0.411 and +0.487 ns). The
decoder's access address runs through 14 to 16 cells of lane-select and
enable logic from the spine to lane 2's mask clock gate and SRAM enable.
It crosses the spine, but its wire delay is 0.111 ns, 2% of the path, so
it is logic-bound. Next to try: a register on the decoded lane select in
the decoder, which is an RTL change after the freeze and was not made.

Multiply and accumulate in a lane (4 of 20, +0.502 to +0.506 ns). From
the multipliers' rounded products through 34 to 35 cells of addition into
``temperature_partial`` and ``lane_a``. These are logic-bound, since the kit
has no full-adder cell and synthesis builds the adders of small gates.
Next to try: the multiplier's stage boundary one adder level later.

2 Hold at the fast corner
=========================

.. code-block:: text

   slack  logic   wire stages fanout from  to    spine startpoint -> endpoint
   0.096  0.272  0.001   3     2    west  west  no    u_lane[0].lane.memory_enable -> u_lane[0].lane.memory.macro
   0.108  0.498  0.002   3     2    west  west  no    u_lane[0].lane.memory_data_low[33] -> u_lane[0].lane.memory.macro
   0.110  0.137  0.001   1     2    west  west  no    u_lane[2].lane.hysteresis_new[3] -> u_lane[2].lane.second_result[3]
   0.110  0.132  0.001   1     2    spine spine no    u_decoder.staging[5].staged_reg[12] -> u_dac_stream.storage[12].word[16]

Two groups hold the twenty. Lane 0's SRAM inputs (enable, data, address:
+0.096 to +0.113 ns) carry two or three hold buffers each, since the SRAM
asks for more hold than a flop does. Direct flop-to-flop transfers in the
lanes, the decoder and the DAC stream (+0.110 to +0.113 ns) have one cell.
Both sit at the repair's hold margin (0.1 ns on global routes, 0.05 ns in
the ECO rounds), so the margin sets them and nothing further is needed.

3 Not checked
=============

The shift mode's paths are not listed here. Sign-off read setup slack of
+3.069 ns at the slow corner and hold slack of +0.065 ns at the fast one in
that mode (run C1).

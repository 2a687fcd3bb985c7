===================================
Run T1: trial synthesis, lane count
===================================

1 Purpose
=========

The lane count LANES is set at trial synthesis, within 4 to 7 lanes of 64
slots each. The plan asks for the value whose placed cell count comes nearest
the estimate of about 31,000 cells, judged on trial placements. This record
gives those placements and the choice that followed.

2 What was run
==============

The design was synthesized and placed at LANES = 4, 5, 6 and 7 with the same
settings, each on an outline of its own at 46% utilization (W = 1.3 H). The
four builds used one RTL snapshot, taken before the first RTL commit. The
six-lane build of run P1 (commit 752584b) gave 80,022 synthesized cells, within
0.1% of the snapshot's. Setup slack is that of the slow corner in func after
detailed placement, before the clock tree.

3 Results
=========

The cell counts below leave out the six SRAMs.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cell slots
     - Synthesized cells
     - Registers
     - Placed cells
     - Placed WNS (ns)
   * - 4
     - 256
     - 58,469
     - 11,405
     - 71,479
     - +0.510
   * - 5
     - 320
     - 69,335
     - 13,171
     - 85,768
     - +0.400
   * - 6
     - 384
     - 80,021
     - 14,937
     - 101,031
     - +0.457
   * - 7
     - 448
     - 91,576
     - 16,703
     - 117,041
     - +0.117

Each lane adds about 10,800 synthesized and 15,600 placed cells. A lane
synthesizes to about 9,800 cells, against the plan's estimate of 4,000. The
kit's library has no full-adder cell, so the two multipliers of a lane take
about 4,800 cells with their rounding shifter, and the state-update adders
about 1,400. The other units are also above their estimates (solver 5,862,
exchange 5,540, decoder 3,584, DAC stream 3,056, host link 2,516). Placement
adds about 20,000 cells, mostly timing buffers and the scan_en tree.

4 Decision
==========

LANES = 6. No value in the accepted range comes near 31,000: the nearest,
LANES = 4, is 2.3 times over it and emulates only 256 cells. The
requirements' pack of two parallel 192-cell strings needs 384 slots, and the
specification's limit on slots per step is 384, so six lanes are the fewest
that serve the function. The plan's rule is therefore not applied, and the
cell count stands as an open item: 80,022 synthesized cells against the
requirements' estimate of about 31,000 and the limits' cell figure of 62,000,
which is twice the estimate. The sign-off size check allows 1.5 times the
limits' figure, 93,000 cells.

5 Not run
=========

The trials were not routed, and the counts after the clock tree were not
compared across lane counts.

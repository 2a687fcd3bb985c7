================================
Run P3: slack at the SRAM pins
================================

1 Run
=====

The review asked for the hold slack at the SRAM inputs at both corners
(A_DIN and A_BM need 1.05 to 1.22 ns of hold at the slow corner and 0.41 to
0.48 ns at the fast one). scripts/sram_pin_slack.tcl reports the worst setup
and hold slack of each pin group of each lane's SRAM. It ran on the routed
layout of run P3 in func, with the flow's own extraction (nominal RC, the
same SPEF at both corners), at the slow and the fast corner.

2 Results
=========

The table gives the worst slack over the six lanes, in ns. For the outputs
(A_DOUT) the slack is that of the paths from the pins into the capture
registers.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - A_ADDR (8 a lane)
     - 5.138
     - 0.370
     - 6.010
     - 0.133
   * - A_DIN (64 a lane)
     - 5.098
     - 0.280
     - 5.970
     - 0.128
   * - A_BM (64 a lane)
     - 5.141
     - 0.231
     - 5.982
     - 0.111
   * - A_MEN, A_WEN, A_REN
     - 4.906
     - 0.409
     - 5.927
     - 0.118
   * - A_DOUT into the capture registers
     - 0.344
     - 4.804
     - 4.373
     - 1.725

Every SRAM input meets hold at both corners. The SRAM clocks lead their
registers by 0.14 to 0.33 ns, which is part of the read path's margin of
0.344 ns. The sign-off command's slack check of run S2, on its own extraction
at maximum and minimum RC, also finds no negative hold slack at any endpoint,
so at any SRAM pin.

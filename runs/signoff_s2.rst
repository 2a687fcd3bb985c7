=================================
Run S2: second whole sign-off run
=================================

1 Run
=====

S2 is the sign-off command's whole run, with --record, on a copy of layout
P3: the layout of run P2 with a buffer at every port and a last slew repair in
the ECO stage, and the configuration that lists the lockup latch, the
crossings and the scan ports. It took 33 minutes on eight cores.

2 Results
=========

Of 33 checks, 28 passed, 4 had nothing to judge (frozen, rebuilt, levels,
faults) or only recorded (record), and 1 failed (electrical). The main
figures are below, against S1.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - S1 (P2)
     - S2 (P3)
   * - Setup slack, func, slow / fast
     - +0.331 / +2.768 ns
     - +0.291 / +2.724 ns
   * - Hold slack, func, slow / typical / fast
     - +0.320 / +0.193 / +0.109 ns
     - +0.235 / +0.163 / +0.107 ns
   * - Setup slack, shift, slow / fast
     - +2.930 / +4.859 ns
     - +2.907 / +4.879 ns
   * - Hold slack, shift, slow / fast
     - +0.170 / +0.034 ns
     - +0.227 / +0.043 ns
   * - Clock latency, skew, port skew
     - not read
     - 2.062, 0.176, 0.045 ns
   * - Structure, crossings
     - failed
     - passed
   * - Ports without a buffer
     - 5
     - 0
   * - Pins over the slew limit
     - 9 (worst 1.04 ns)
     - 13 (worst 1.113 ns)
   * - Static IR drop
     - 0.67 mV
     - 0.96 mV (0.080%)
   * - Power on the workload
     - 72.96 mW
     - 72.25 mW
   * - Mutants caught, all / control
     - 90% / 100%
     - 93% / 100%
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

3 Failure, cause and fix
========================

::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_lane[0].lane._07532_/A1 1.113 ns (at most 1),
                       u_lane[2].lane._07449_/B2 1.092 ns (at most 1)

The failing pins sit on nets driven by an inv_4 rebuffer into lanes 0 to 2,
from logic that synthesis shares between the lanes. The flow's own nominal
extraction read 0.76 and 0.75 ns on the two worst pins, under the 0.8 ns that
a slew margin of 20% repairs to, while the sign-off extraction at maximum RC
read 1.11 ns. The slew margin is now 40% at every repair, and the worst slew by
the flow's extraction fell to 0.61 ns (layout P4). The port buffers of P3
cleared the port check.

4 Not run
=========

The kit's extra DRC rules and density rules were not run.

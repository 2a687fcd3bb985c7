==========================================
Run S4: recorded figures of R2's layout
==========================================

Run R2's layout moved the main figures past the 2% that the record check
allows (setup slack +0.305 ns against +0.126 ns at run S3), so they were
written again. The run was ``signoff run signoff/rovuma_bse.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on R2's build of commit 77b2a32's flow, which the release run then
compares with.

.. code-block:: text

   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 480 s
   PASS  slack        36 of 36 items passed, 669 s
   PASS  bench        16 of 16 items passed, 1066 s
   PASS  routing      6 of 6 items passed, 1150 s
   PASS  constrained  19 of 19 items passed, 1196 s
   PASS  exceptions   3 of 3 items passed, 1196 s
   PASS  power        4 of 4 items passed, 1223 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The figures that moved are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S3
     - Run S4
   * - Setup slack, worst of all modes and corners (ns)
     - +0.126
     - +0.305
   * - Hold slack, worst of all modes and corners (ns)
     - +0.048
     - +0.065
   * - Cell area (um2)
     - 1,879,000
     - 1,867,180
   * - Wire length (um)
     - 9,060,550
     - 8,968,960
   * - Power on test=workload, typical corner (mW)
     - 72.25
     - 72.65

The other checks were not run here: the release run (S5) runs them all.

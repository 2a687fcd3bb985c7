========================================
Runs E1 to E7: the kit's extra DRC rules
========================================

The sign-off configuration leaves IHP's extra DRC rules out, as the
sign-off command allows for a block of over 10,000 cells, so they had not
run on the layout before. They run from a configuration of their own,
signoff/rovuma_bse_extra.toml, which shares every other entry and sets
``extra_rules = true``:

.. code-block:: text

   signoff run signoff/rovuma_bse_extra.toml -j 4 --only drc --out build/signoff_runs/extra_e1

1 Run E1, run S3's layout
=========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3742 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules (590 in the main set) and left no marker in any of
its nine result files. Density was not checked, since the block carries no
metal fill (see the integration notes, section 9).

2 Run E2, run R2's layout
=========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4010 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The same 862 rules left no marker on run R2's GDS, and the GDS held every
cell and wire of the database. The release run (S5) rebuilt R2's layout
from a clean checkout to the same DEF, byte for byte, so this result holds
for the released block. Nothing needed a fix, and the kit allows no waiver.

Run E3 took the same configuration to release 1.1's layout, a copy of run
P12's final folder, with the command below.

.. code-block:: text

   signoff run signoff/rovuma_bse_extra.toml -j 4 --only drc \
       -D synthesis=build/flow/synth/rovuma_bse.v -D layout=<copy of build/flow/final> \
       --out build/signoff_runs/extra_e3

It gave the result below, with 862 rules run and no marker. It ran beside
the release run S6 and took longer than E2 for that reason.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5525 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The release run S6 rebuilt the same DEF byte for byte, and its GDS differs
from E3's only in the date fields of the library and cell headers, so the
result holds for release 1.1.

Run E6 took the same configuration to release 1.2's layout, a copy of run
K8's final folder, with the command below, beside run C5.

.. code-block:: text

   signoff run signoff/rovuma_bse_extra.toml -j 4 --only drc \
       -D synthesis=<copy of build/k8/synth/rovuma_bse.v> -D layout=<copy of build/k8/final> \
       --out build/signoff_runs/extra_e6

It gave the result below, with 862 rules run and no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3936 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Run C5 rebuilt K8's DEF byte for byte from the flow of the release commit.
Runs E4 and E5 took the layouts K6 and K7 and were stopped before they
ended, since those layouts were replaced.

Run E7 took the same configuration to release 1.3's layout L4, in the build
folder of its own run, with the command below, beside the recorded run C6.

.. code-block:: text

   signoff run signoff/rovuma_bse_extra.toml -j 4 --only drc \
       -D synthesis=<L4's synth/rovuma_bse.v> -D layout=<L4's final folder> \
       --out build/signoff_runs/extra_e7

It gave the result below, with 862 rules run and no marker in any of its
nine result files.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4019 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Run C6 rebuilt L4's DEF byte for byte from the flow of the release 1.3
commit, and its GDS equals E7's record for record apart from the date
records of the library and its 220 cells, so the result holds for the
layout of release 1.3.

Run E8 took the same configuration to release 1.4.1's layout G5, from a
copy of its final folder, with the patched RTL's synthesis, beside the
release run S11:

.. code-block:: text

   signoff run signoff/rovuma_bse_extra.toml -j 4 --only drc \
       -D synthesis=<G5's patched synthesis> -D layout=<copy of G5's final folder> \
       --out build/signoff_runs/extra_e8

It ran 862 rules with no marker, in 65 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3931 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Run S11 rebuilt G5's DEF byte for byte from the release commit, so the
result holds for the layout of release 1.4.1.

Run E9 took the same configuration, now with the 160 MHz part's limits and
modes, to release 2.0's layout M4 in the main build folder, at commit
aef17eb, beside the recorded runs C10 and C11:

.. code-block:: text

   signoff run signoff/rovuma_bse_extra.toml -j 4 --only drc --out build/signoff_runs/e9

It ran 862 rules with no marker, in 55 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3291 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Run E10 took the derivative's configuration of the same rules,
signoff/rovuma_bse_448_extra.toml, to layout N1 of Rovuma-BSE 448 in its
build folder, at commit 3ece3ec, beside the recorded run C12 and the
release run S13:

.. code-block:: text

   signoff run signoff/rovuma_bse_448_extra.toml -j 2 --only drc --out build/signoff_runs/e10

It ran 862 rules with no marker, in 170 minutes on a loaded machine:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10215 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Run S13 rebuilt N1's DEF byte for byte from the release commit, so the
result holds for the derivative of release 3.0.

Runs E11 and E12, layouts N2 and M5
===================================

Run E11 took the derivative's configuration to layout N2 in the working
tree's build folder, beside the recorded run S14, which rebuilt the same
DEF byte for byte; the two GDS files differ only in the date fields of
their library and structure records (880 bytes):

.. code-block:: text

   signoff run signoff/rovuma_bse_448_extra.toml -j 1 --only drc --out /var/cache/rovuma/so/E11_448

It ran 862 rules with no marker, in 184 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11015 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Run E12, the engine's configuration on M5, started beside it and was
stopped after ten minutes: the two runs' rule decks took about 11 GB
together, and S14 needed the memory. M5 has no result of the extra rules.

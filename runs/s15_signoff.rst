S15 and S16: sign-off of R19 with the frozen outline as a goal
==============================================================

The partition's locked limits now carry the frozen outline as a goal on
``die_area_um2`` (54,195.0 to 54,196.5 um2), so the partition was signed off
again, and the top after it, on the same layout as S13 and S14.

The layout is R19 (partition R13 inside), built by ``make gds`` at eight
threads. The build of the session before was still on the machine. ``make
gds`` at commit 841cd90 reran only the final stage of both levels, the GDS
merge and the pictures, because the final stage's script had changed after
that build, and the GDS, DEF, netlists and extraction came out with the hashes
of S13 and S14.

Both runs were made in an export of commit 841cd90 whose ``build/flow`` points
at that build, with ``--record``. S15 ran at ``-j 8`` beside the flat timing,
the own checks and the hand-off views. S16 started after S15 had passed, at
``-j 6``, with patience 5.

S15, partition
--------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1195 s
   PASS  coverage     3 of 3 items passed, 2395 s
   PASS  sdc          20 of 20 items passed, 2539 s
   PASS  ir           2 of 2 items passed, 3500 s
   PASS  drc          3 of 3 items passed, 4671 s
   PASS  gatesim      24 of 24 items passed, 4681 s
   PASS  mutants      2 of 2 items passed, 4988 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS twe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal reads 54,196 um2 against its bounds. The other figures equal S13's:
setup +10.3 ps at SS, hold +8.4 ps in ``func`` and +3.9 ps in ``shift`` at
FF, coverage 96.1% of lines and 92.3% of branches, mutants 93.3% (28 of 30)
and 95% in control logic (19 of 20), IR drop 0.49% (VSS), no DRC violation.
The same three mutants survive (8, 26 and 92). The run took 4,988 s, against
6,742 s for S13 beside the top.

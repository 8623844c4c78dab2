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

S16, top
--------

S16 started at 00:22, five minutes after S15 had passed, with nothing else
heavy on the machine. Every item of every check that it judged passed. The
run still ended in ``SIGNOFF FAIL``, because the five pending rows of the top
(``sdc``, ``exceptions``, ``constrained``, ``clocks`` and ``levels``, left
from S14) now had nothing under them, and the command fails a stale row:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1898 s
   PASS  gatesim      24 of 24 items passed, 5117 s
   PASS  mutants      2 of 2 items passed, 9165 s
   PASS  drc          3 of 3 items passed, 11325 s
   FAIL  exceptions   3 of 4 items passed, 11823 s
           fail pending/*: nothing fails under the pending row twe_top:exceptions: remove the row
   FAIL  sdc          30 of 31 items passed, 11825 s
           fail pending/*: nothing fails under the pending row twe_top:sdc: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row twe_top:levels: remove the row
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL twe_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

``constrained`` and ``clocks`` failed the same way (19 of 20 and 58 of 59).
The rows are removed, so ``signoff/pending`` is empty. A whole top run without
them has not been made, and until it ends in ``SIGNOFF PASS`` the top is not
signed off. The timing, coverage and mutant figures equal S14's: setup
+11.0 ps at SS, hold +9.8 ps at FF, coverage 97.6% of lines and 95.9% of
branches, mutants with survivors 2 and 90. The run wrote 15 figures to
``runs/signoff.csv``; the top's power now counts each partition with the
191 mW of its own run (788.6 mW against 24.4 mW), because S15's report was
there when S16 started, and with that power the IR drop reads 1.96% at
``u_partition3`` (S14: 1.61% at the clock root). An earlier version of this
record gave 1.61% for S16; its report reads 1.96%.

The constraint audit at func/SS finished in 2 hours 55 minutes (00:53 to
03:48), under the 300 minutes of patience 5. Its time goes into tracing each of
the top's 1,408 ports on its own, once before the path exceptions and once
after. Before them a port took about 1.5 s. After them a pixel input took 6 to
8 s, because the bounds on the pixel FIFO crossings name every register on
both sides, and each search then matches its paths against those lists. The
registers are named rather than the clocks so that the shift-mode port delays
stay out of the bounds. S14's audit, beside S13 and a flow build, had reached
1,269 of the 1,408 ports of its second pass when its 180 minutes ran out.

S16 took 11,825 s in all, against 12,929 s for S14. The mutants (9,165 s) and
the audit set its length.

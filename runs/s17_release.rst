S17 and S18: release runs of a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--release`` was run once from a fresh worktree of
commit a151f87 with an empty build folder, on this machine (15 cores,
48 GiB). The target builds both levels to GDS at eight threads, then runs the
partition's sign-off beside the top's flow, then the top's sign-off beside
the project's own checks and the hand-off views. Both sign-off runs were
release runs (``signoff run --release``): every check runs, nothing may be
open, the figures are compared with ``runs/signoff.csv`` instead of being
written, and the partition's extra testbench does not count. The layout that
it built is R19 (partition R13 inside): a rebuild of R19 in the session's
other build folder gives the same DEF and netlists, and GDS files that differ
only in the dates of their library and structure records.

Wall times
----------

From ``build/signoff/times.txt`` of the run:

.. code-block:: text

   started 2026-12-25T05:31:48Z at commit a151f87, signoff flags --release
   partition-build 329 s, exit 0
   top-build 1153 s, exit 0
   signoff-partition 4897 s, exit 0
   own-checks 1176 s, exit 2
   signoff-top 13655 s, exit 0
   ended 2026-12-25T10:46:29Z

``top-build`` ran beside ``signoff-partition``, and ``own-checks`` beside
``signoff-top``. The own checks all passed (``own checks: 0 failed``); the
step's exit status comes from ``make handoff``, whose partition budget check
fails (554 misses, as in run O2).

S17, partition
--------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1328 s
   PASS  coverage     3 of 3 items passed, 2524 s
   PASS  sdc          20 of 20 items passed, 2748 s
   PASS  ir           2 of 2 items passed, 3472 s
   PASS  gatesim      24 of 24 items passed, 3911 s
   PASS  drc          3 of 3 items passed, 4584 s
   PASS  mutants      2 of 2 items passed, 4884 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS twe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +10.3 ps at SS (``in0_data[54]``), hold +8.4 ps in ``func`` and
+3.9 ps in ``shift`` at FF, coverage 96.1% of lines and 92.3% of branches,
mutants 93.3% (28 of 30) and 95% in control logic (19 of 20) with survivors 8
and 26 (all) and 92 (control), IR drop 0.49% (VSS), die area 54,196 um2
within the goal, no DRC violation. Every recorded figure lies within its 2%
of S15's.

S18, top
--------

S18 started when S17 had passed, at ``-j 6`` with patience 5, with the own
checks and the hand-off beside it for its first 20 minutes, and with the
partition run S19 (``-j 4``) and flow experiments at four threads in another
folder (runs E12 to E16) beside it for most of its length:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 867 s
   PASS  lvs          7 of 7 items passed, 1849 s
   PASS  slack        48 of 48 items passed, 2354 s
   PASS  ir           2 of 2 items passed, 3403 s
   PASS  gatesim      24 of 24 items passed, 4568 s
   PASS  mutants      2 of 2 items passed, 9190 s
   PASS  drc          3 of 3 items passed, 12102 s
   PASS  exceptions   3 of 3 items passed, 13630 s
   PASS  sdc          30 of 30 items passed, 13636 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +11.0 ps at SS (``u_writer0.g_partition[0].u_fifo.beat_read[14]`` to
``u_writer0.u_manager.axi_wdata[246]``), +126.0 ps at FF; hold +9.8 ps at FF
(and +26.2 ps at SS); in ``shift`` setup +69.3 ps at SS, on the reset bypass
from ``u_reset_control.fifo_core_rst_n`` into ``g_port[5].u_fifo``. IR drop
1.96% on VDD and 1.86% on VSS at ``u_partition3`` and ``u_partition2``
(limit 2%). Coverage 97.6% of lines and 95.9% of branches. Mutants 96.7% (29
of 30, two proved equivalent and one set aside by rule) and 95% in control
logic (19 of 20), survivors 2 and 90. No DRC violation. ``levels`` read S17's
report. Every recorded figure lies within its 2% of S16's. The constraint
audit finished at 13,630 s, against 11,823 s in S16, which ran alone.

S19, partition with the budgets split by group
----------------------------------------------

After the release, commit 77124b7 split the partition's budgets by pin group
(``constraints/twe_partition_budgets.sdc``; integration notes, section
Partition budgets). S19 is the partition's whole run with that split, on the
same R13 layout, at ``-j 4`` with ``--record``, in a worktree of commit
2a7da91 whose build folder points at the release run's, beside S18:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1843 s
   PASS  sdc          20 of 20 items passed, 3092 s
   PASS  coverage     3 of 3 items passed, 4170 s
   PASS  drc          3 of 3 items passed, 7512 s
   PASS  mutants      2 of 2 items passed, 8093 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS twe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.3 ps at SS, on ``in0_data[54]`` with 335 ps for the spine (S17:
+10.3 ps at 330 ps); hold is unchanged (+3.9 ps in ``shift`` at FF). Mutants
29 of 30 with the partition testbench as an extra bench, 93.3% by the
design's own bench alone; survivors 26 and 92. The only recorded figure that
moved is the setup slack.

S22 and S23: one clean ``make signoff`` of R21 at commit 4fa47f2
================================================================

One run of ``make signoff`` (``SIGNOFF_FLAGS`` left at ``--record``) in a
fresh worktree of commit 4fa47f2 whose ``build/`` was an empty folder. It
built both levels to GDS with the partition's views, ran the partition's
whole sign-off (S22) beside the top's flow, then the top's whole sign-off
(S23) with the project's own checks and ``make handoff`` beside it. Nothing
else ran on the machine (15 cores, 48 GiB) but short single-thread reads of
its logs. ``signoff/pending`` was empty.

Wall times
----------

From ``build/signoff/times.txt`` of the run:

.. code-block:: text

   started 2026-12-25T19:21:57Z at commit 4fa47f2, signoff flags --record
   partition-build 276 s, exit 0
   top-build 871 s, exit 0
   signoff-partition 3261 s, exit 0
   own-checks 654 s, exit 0
   signoff-top 7287 s, exit 0
   ended 2026-12-25T22:22:21Z

``top-build`` ran beside ``signoff-partition``, and ``own-checks`` (the own
checks, then ``make handoff``) beside ``signoff-top``. The whole run took
10,824 s (3 hours 0 minutes). The top's sign-off sets the length: its DRC
ended at 7,270 s and its mutants at 5,982 s, each at ``-j 6``.

The build reproduced the main checkout's R21 byte for byte: the final DEF and
netlist of each level have the same MD5 as those of run R21.

S22: ``twe_partition``
----------------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 292 s
   PASS  crossings    4 of 4 items passed, 921 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  equiv        6 of 6 items passed, 1683 s
   PASS  clocks       10 of 10 items passed, 2044 s
   PASS  ir           2 of 2 items passed, 2310 s
   PASS  gatesim      24 of 24 items passed, 2606 s
   PASS  drc          3 of 3 items passed, 3041 s
   PASS  mutants      2 of 2 items passed, 3251 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=54196 ... cell_area_um2=11765 ... setup_slack_ns=0.005295 hold_slack_ns=0.003879 ...
   SIGNOFF PASS twe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the frozen outline (``die_area_um2`` 54,195.6). The figures
equal S19's and S20's (setup +5.3 ps at SS, hold +3.9 ps at FF in
``shift``), so its rows of ``runs/signoff.csv`` did not change. Mutants:
96.7% of the drawn set and 95.0% of the control set; survivors 26 (drawn)
and 92 (control), the two of the review table's case C6.

S23: ``twe_top``
----------------

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 425 s
   PASS  equiv        6 of 6 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  slack        48 of 48 items passed, 1122 s
   PASS  bench        23 of 23 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 2813 s
   PASS  gatesim      24 of 24 items passed, 3456 s
   PASS  mutants      2 of 2 items passed, 5982 s
   PASS  exceptions   3 of 3 items passed, 7048 s
   PASS  clocks       58 of 58 items passed, 7050 s
   PASS  constrained  19 of 19 items passed, 7050 s
   PASS  sdc          30 of 30 items passed, 7051 s
   PASS  drc          3 of 3 items passed, 7270 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=74872 ... cell_area_um2=20368 ... power_mw=788.88 period_ns=0.6896 setup_slack_ns=0.002116 hold_slack_ns=0.002268 ...
   SIGNOFF PASS twe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``clocks``, which failed in S21 on port-register skew, passes: the worst
register on a chip port path is 23.5 ps from the clock's mean (limit
34.48 ps); clock skew 100.3 ps, latency 528.9 ps (report figures
``port_skew_ns``, ``clock_skew_ns``, ``clock_latency_ns``). Static IR drop
1.96% of VDD (13.7 mV). Mutants: 96.7% and 95.0%, survivors 2 and 90 (case
C6). ``levels`` read S22's report. The constraint audit of every port ended
at 7,051 s. ``--record`` wrote R21's figures to ``runs/signoff.csv``.

Slack by mode and corner (ns, from the report's figures):

======  =======  ========  ========
mode    corner   setup     hold
======  =======  ========  ========
func    SS       +0.0021   +0.0262
func    TT       +0.0749   +0.0127
func    FF       +0.1085   +0.0023
shift   SS       +0.0632   +0.0262
shift   TT       +0.2688   +0.0127
shift   FF       +0.3808   +0.0023
======  =======  ========  ========

The worst setup path at SS (``timing/func/SS/setup.rpt``) runs from
``u_writer0.g_partition[1].u_fifo.head[2]`` to the enable of the clock gate
``u_writer0.g_partition[1].g_port[1].u_collector.g_slot[4].u_gate.u_icg``;
the worst hold path at FF (``timing/func/FF/hold.rpt``) is ``scan_in[1]`` to
the chain's new first flop ``u_writer0.u_manager.address_q[23]``, +2.3 ps,
where the project's flat timing reads +6.2 ps. Both are thinner than R20's
(+8.1 ps setup, +9.9 ps hold in S21) and are listed as weaknesses.

Own checks and hand-off
-----------------------

``own checks: 0 failed``: flat timing in func and shift at SS and FF (the
same ``flat_timing.txt`` as run O4: func setup +5.8 ps at SS, hold +6.3 ps at
FF), flat clocks (insertion 591.3 ps at SS; chip skew 103.7 ps at SS and
70.2 ps at FF), final-layout area (top hold buffers 5.11%, chip 3.03%; SLVT
12.04% and 12.32%), four-state reset of RTL and netlists at both levels, the
scan simulation (0 failures over 44 chains at the top and 8 in the
partition), and equivalence of both final netlists to the RTL. ``make
handoff`` built every view, and its budget check passed: ``worst: func SS
u_partition1/in1_data[57] max (R0), margin 9.7 ps``.

What this run is not
--------------------

It is a working run (``--record``), not a release run: ``signoff run
--release`` of both levels, which compares the figures with
``runs/signoff.csv``, has not been run on R21. Release 1.0 stays commit
a151f87 (R19).

CI2
---

``.ci/run`` at commit eb71120 (the code of 4fa47f2 and the records of S22
and S23) in a fresh worktree with an empty build folder and ``HOME`` unset,
alone on the machine: ``19 passed, 0 failed`` in 3,670 s, the flow gate
passing 32 of 32 items at each level. Its build of both levels gave the same
final DEF and netlists as R21 and as the ``make signoff`` run above, byte for
byte.

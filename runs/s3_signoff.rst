S3 to S6: whole sign-off of the R13 layout
==========================================

Each run is ``signoff run`` on a clean copy of the repository at the commit
named below, reading the R13 layout of both levels (built from commit 770a261)
through ``-D top=`` and ``-D part=``. S3 and S4 ran side by side on 3 and 4
cores, S5 and S6 likewise on 5 and 3.

S3, partition (commit 139c71d)
------------------------------

Every check that judges the layout passed: size, placement, structure, design,
grid, LVS, equivalence, crossings, electrical, parasitics, slack (36 of 36
items), corners, clocks, constraints, exceptions, power, IR, routing, RTL,
coverage and bench.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 291 s
   PASS  slack        36 of 36 items passed, 1966 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  coverage     3 of 3 items passed, 2403 s
   FAIL  gatesim      24 of 25 items passed, 4620 s
           fail pending/*: nothing fails under the pending row twe_partition:gatesim: remove the row

S3 ended ``SIGNOFF FAIL twe_partition (not signed off): 25 passed; failed:
gatesim; open: mutants, record``, with DRC passing as well. The gate-level runs
now pass, so the pending row for them went. The testbench
of this run predates the new mutant checks, so its mutant figure stays at 80%;
S6 reruns the partition with them.

S4, top (same commit)
---------------------

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1060 s
           fail pending/*: nothing fails under the pending row twe_top:lvs: remove the row
   FAIL  crossings    5 of 8 items passed, 1174 s
           fail unlisted/func: 17 crossings with no [[crossing]] entry: rst_n (asynchronous)
                to u_reset_control.fifo_core_rst_n (clk), ...
   FAIL  electrical   11 of 13 items passed, 1553 s
           fail slew/func/SS: 22 pins over; worst u_writer1.g_partition[0].u_fifo.g_beat[6].u_gate.u_icg/SE
                0.3672 ns (at most 0.32)
   FAIL  slack        47 of 48 items passed, 1563 s
           fail setup/func/SS: -0.010449 ns (at least 0), cmd_data[1] to u_command.command_word[1]$_DFF_P_/D;
                2 of 75690 endpoints miss, by 0.01836 ns in all
   PASS  power        11 of 11 items passed, 2949 s
   PASS  bench        23 of 23 items passed, 3190 s
   PASS  ir           2 of 2 items passed, 3956 s

The top's GDS now matches its database (the R6 merge fault is gone with the
partition's M6-only supply pins and mirrored abstract), so its pending row
went. The crossing entries still named ``rst_n`` as the FIFOs' core reset; they
now follow the RTL's registered copy (the crossings check passes in S5). The
static IR drop at the spine level is 1.60% on VDD and 1.13% on VSS against its
2% share. The slack and slew misses are in the pending list, with the two
attempts at them recorded as R14 and R15. S4 was stopped once S5 started, before
drc, mutants, gatesim, clocks and the constraint checks had run.

S5, top (commit 345e83f)
------------------------

S5 reran the top on the same layout with the crossing entries, the new
testbench and the pending rows from S4. It passed lock, placement, size,
structure, design, crossings (8 of 8), equivalence, LVS, grid, bench, macros,
power, coverage, parasitics, corners, IR (1.60% VDD, 1.13% VSS), RTL, routing
and gate-level simulation (24 of 24). Slack (47 of 48) and electrical (11 of 13)
are open on their pending rows. The constraint audit session at func/SS ran out
of time, so sdc, exceptions, constrained and clocks ended in ERROR, which counts
as a failure:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3600 s
   ERROR sdc          0 of 1 items passed, 5737 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Those four checks stand in the pending list as not judged. The run was still
in drc and mutants when the session ended, so drc, mutants, levels, goals,
faults and record were not read.

S6, partition (commit 71a63f9, with ``--record``)
-------------------------------------------------

S6 reran the partition with the new testbench checks and ``--record``. Every
check read before the session ended passed, DRC included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1989 s
   PASS  gatesim      24 of 24 items passed, 4592 s
   PASS  drc          3 of 3 items passed, 5235 s

S6 ended ``SIGNOFF FAIL twe_partition (not signed off): 27 passed; failed:
record``. Mutants passed (2 of 2 items), and the only failing item was the
pending row for the record, under which nothing failed: the run wrote the
partition's 14 figures to ``runs/signoff.csv`` (written by ``signoff run
--record``, committed as written). With that row gone, every check of the
partition passes on the R13 layout; a run that ends in ``SIGNOFF PASS`` has not
been made yet.

S13 and S14: whole sign-off of the rebuilt R19 layout
=====================================================

The build folder of the earlier runs was lost with the machine, so both levels
were rebuilt from commit adcc277 by ``make gds`` at eight threads. Every stage
came out as before: the partition's final report reads R13's figures (+21.6 ps
at SS, +8.6 ps hold at FF, 68,041 cells) and the top's routed repair stage
reads R19's (+7.6 ps at SS, +114.4 ps at FF, hold +9.6 ps at FF, 28 hold
buffers moved to SLVT). A second build of both levels into another folder, from
commit faaeb6f, gave the same GDS, DEF, netlists, extraction and partition
views, byte for byte (sha256).

Both runs were made in an export of commit adcc277 whose ``build/flow`` points
at that build, with ``--record``, the partition at ``-j 5`` and the top at
``-j 6`` beside it.

S13, partition
--------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 6181 s
   PASS  mutants      2 of 2 items passed, 6742 s
           note: survivor 8 (all): rtl/partition/twe_partition_registers.sv:36: reset_n inverted in 'counter_add[q][c] <= 2'd0', in the logic of u_registers.counter_add
           note: survivor 26 (all): rtl/partition/twe_line_writer.sv:160: g_port[0].u_line_writer.abort stuck at 0 as the condition of 'if (abort) begin', in the logic of g_port[0].u_line_writer.frames_dropped_add
           note: survivor 92 (control): rtl/partition/twe_lane.sv:460: u_encoder.g_lane[3].u_lane.word_valid stuck at 1
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS twe_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +10.3 ps at SS, hold +3.9 ps at FF in shift (+8.4 ps in func), coverage
96.1% of lines and 92.3% of branches, mutants 93.3% (control 95%), IR drop
0.49%, no DRC violation. The recorded figures equal S6's.

S14, top
--------

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1900 s
   PASS  electrical   13 of 13 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 4953 s
   PASS  mutants      2 of 2 items passed, 10717 s
           note: survivor 2 (all): rtl/partition/twe_payload_queue.sv:61: u_partition2.u_encoder.u_payload_queue.g_entry[7].tag[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
           note: survivor 90 (control): rtl/partition/twe_payload_queue.sv:195: bit 2 of 'space + 7'(read_issue)' inverted in 'space_next = space_next - 7'd4;', in the logic of u_partition2.u_encoder.u_payload_queue.space_next (Yosys's $mux, pin A, bit 2 of 7)
   ERROR sdc          0 of 1 items passed, 12679 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 12679 s
   ERROR constrained  0 of 1 items passed, 12679 s
   ERROR clocks       0 of 1 items passed, 12679 s
   PASS  drc          3 of 3 items passed, 12929 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail twe_partition: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL twe_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.0 ps at SS (func), +114.2 ps at FF; hold +9.8 ps at FF; IR drop
1.61% against the spine's 2% share; coverage 97.6% of lines and 95.9% of
branches; mutants 96.7% (control 95%); no DRC or router violation. The slack
and electrical items that S4 and S8 left open on R13 pass here.

Two checks did not judge the layout:

* The constraint audit session at func/SS ran for the whole 180 minutes that
  patience 3 gives it and was stopped; it had traced its ports up to
  ``pix5_data`` by then. S13 and a second flow build shared the machine. S8
  passed the same four checks on R13 with the same constraints. The top's
  patience is now 5.
* ``levels`` failed at 0 s: S14 read the partition's report at its start,
  while S13 was still running. After S13 passed, a run of ``levels`` alone
  (``--only levels``, its own ``--out``) passed on the same GDS and RTL. A
  whole top run has to start after a passing partition run.

Both stand in ``signoff/pending``. The project's own checks on the same build
(``make flat-timing flat-clock check-final reset-x scan-sim equiv``) all
passed: flat setup +7.6 ps at SS in func, hold +8.6 ps at FF, insertion
582.4 ps, skew 42.6 ps in each partition and 73.8 ps across the chip, hold
buffers 2.51% and SLVT 12.28% of the chip's cells, all 44 chains shifting with
a capture cycle, and both final netlists equal to the RTL.

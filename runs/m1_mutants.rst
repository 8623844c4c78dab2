M1: partition mutants with the partition testbench
==================================================

Run M1 is ``signoff run signoff/twe_partition.toml --only lock,mutants`` at
``-j 3`` on the commit that adds ``tb/twe_partition_tb.sv`` as an extra bench
(8fd8dbb and 223979b on main). The draw is the same as in S15.

.. code-block:: text

   96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   all: 93.3% by the design's own bench alone, which is what binds at a release
   survivor 26 (all): rtl/partition/twe_line_writer.sv:160: g_port[0].u_line_writer.abort stuck at 0 ...
   survivor 92 (control): rtl/partition/twe_lane.sv:460: u_encoder.g_lane[3].u_lane.word_valid stuck at 1

Mutant 8 is now caught by ``twe_partition_tb`` (``+test=counter_reset``). The
kill counts for the mutants check but not at a release, where the bar is read
from the top-level bench alone. Bench and coverage under sign-off were run
again for both configurations with the new bench (``--only
lock,design,bench,coverage``): both pass with the figures of S15 and S14
(partition 96.1% of lines and 92.3% of branches, top 97.6% and 95.9%).

Not run: the gate-level simulations of the new bench under sign-off, and the
top's mutants, whose survivors 2 and 90 stay. Survivors 26, 92, 2 and 90 have
written arguments in the review table, case C6.

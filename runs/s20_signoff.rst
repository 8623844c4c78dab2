S20 and S21: sign-off of the partition at 54d307f and of the top R20
====================================================================

Both runs were started by hand in the main checkout's build, not as one
``make signoff``, each with ``signoff run --record`` and ``-j 6``.

S20: ``twe_partition`` at commit 54d307f
----------------------------------------

The partition of R13, rebuilt from an empty build folder at 54d307f
(``make partition-gds abstract``, 329 s), with the budgets split by pin
group. It ran beside the rebuild of the top R19 and the runs E17 to E23, and
took 4,130 s. R20 keeps this partition, byte for byte.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 362 s
   PASS  slack        36 of 36 items passed, 1194 s
   PASS  ir           2 of 2 items passed, 2685 s
   PASS  drc          3 of 3 items passed, 3868 s
   PASS  mutants      2 of 2 items passed, 4119 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=54196 ... setup_slack_ns=0.005295 hold_slack_ns=0.003879 ...
   SIGNOFF PASS twe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal S19's, so ``runs/signoff.csv`` did not change. Mutants:
93.3% of the drawn set and 95.0% of the control set caught by the design's
own bench alone, with the partition testbench as an extra bench; the report
names survivor 26 in the drawn set and 92 in the control set.

S21: ``twe_top`` of R20 at commit 9462bf3
-----------------------------------------

Started at 13:29 UTC, after S20 had passed, with the own checks and the
hand-off (O3) beside it for their first 619 s and CI1 at low priority for
its first 4,472 s.
It took 8,611 s and ended in ``SIGNOFF FAIL`` on one check:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1768 s
   PASS  ir           2 of 2 items passed, 2489 s
   PASS  mutants      2 of 2 items passed, 5725 s
   PASS  drc          3 of 3 items passed, 7333 s
   PASS  exceptions   3 of 3 items passed, 8588 s
   FAIL  clocks       55 of 58 items passed, 8590 s
           fail port_skew/func/SS/clk: 0.069879 ns (at most 0.03448), g_partition[0].u_beat_pin_data.q[30]$_DFF_P_/CLK at 0.459, mean 0.5288; 2 of 755 port registers over
           fail port_skew/func/TT/clk: 0.052685 ns (at most 0.03448), g_partition[0].u_beat_pin_data.q[30]$_DFF_P_/CLK at 0.3479, mean 0.4006; 2 of 755 port registers over
           fail port_skew/func/FF/clk: 0.043295 ns (at most 0.03448), g_partition[3].u_beat_pin_data.q[132]$_DFF_P_/CLK at 0.2849, mean 0.3282; 2 of 755 port registers over
   PASS  constrained  19 of 19 items passed, 8591 s
   PASS  sdc          30 of 30 items passed, 8592 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=20383 ... power_mw=788.9 period_ns=0.6896 setup_slack_ns=0.008128 hold_slack_ns=0.009919 ...
   SIGNOFF FAIL twe_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +8.1 ps at SS, hold +9.9 ps at FF, static IR
drop 1.96% of VDD and 1.86% of VSS (the same as R19), mutants (survivors 2
and 90, as before), DRC, LVS, ``levels`` reading S20's report, and the
constraint audit of every port, which ended at 8,592 s. ``--record`` wrote
R20's figures to ``runs/signoff.csv``.

Cause of the failure: sign-off holds every register on a path of the top's
own ports within 30 ps (34.48 ps with its allowance) of the clock's mean
arrival. Two registers of the moved beat capture groups are also ends of
scan chains at the chip's scan ports: ``g_partition[0].u_beat_pin_data.q[30]``
captures from a ``scan_in`` port, and ``g_partition[3].u_beat_pin_data.q[132]``
drives ``scan_out[3]``. Their groups moved about 70 ps at SS, so these two
registers came 69.9 ps and 43.3 ps (FF) before the mean. The boundary clock
step knew the partition pins of each group but not the top's ports.

O2: own checks and hand-off views of R19
========================================

Run O2 is ``make signoff-own`` at commit 68b72ea and ``make handoff`` at
commit 79a6678 on the R19 layout (the two commits differ only in documents).
The own checks took 486 s in all, beside the partition's sign-off S15.

=================  ======  ==========================================================
check              result  figures
=================  ======  ==========================================================
``flat-timing``    pass    as run O1: +7.6 ps setup at SS, +8.6 ps hold at FF, shift met
``flat-clock``     pass    insertion 582.4 ps at SS, skew 42.6 ps in a partition and
                           73.8 ps over the chip at SS
``check-final``    pass    partition 65.1%, 285.120 x 190.080 um, channels 4.032 um;
                           hold buffers 2.51% and SLVT 12.28% of the chip's 372,028 cells
``reset-x``        pass    RTL and netlists of both levels
``scan-sim``       pass    44 chains at the top and 8 in the partition alone; capture one
                           domain at a time; 112,606 chain flops mapped to the pre-scan
                           netlist, no captured bit differs
``equiv``          pass    both final netlists equivalent to the RTL, scan held off, the
                           top with the control rule off
``handoff``        fail    every view written; the budget check finds 554 misses
=================  ======  ==========================================================

.. code-block:: text

   twe_top: 112606 chain flops mapped by name, 0 unmapped, 0 golden flops on no chain, 80 macros copied, 0 faults
   PASS twe_partition: 0 failures over 8 chains
   PASS twe_top: 0 failures over 44 chains
   top views SS: elapsed 54.15 s, peak 1777440 kB
   top views FF: elapsed 55.42 s, peak 1774516 kB
   worst: shift SS u_partition3/scan_en max (MY), margin -635.2 ps
   FAIL budgets: 554 misses

The budget misses are described in the integration notes, section Partition
budgets. The top's timing in sign-off and the flat timing meet on the same
paths, so the misses are in the contract between the levels and not in the
chip's timing. They stay open.

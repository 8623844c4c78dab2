R1: first synthesis and the lane count
======================================

Both levels were synthesized at SS with registers kept, from the RTL of commit
c8fa5be, to count cells and set ``LANES`` as the plan asks.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
   * - ``twe_partition`` (``LANES`` = 8)
     - 57,057
     - 18,823
     - 9,324
   * - ``twe_top``, spine logic only
     - 72,556
     - 36,735
     - 14,683

The partition at eight lanes, the top of the accepted range, is still below the
66,000 cells of the estimate, so ``LANES`` stays at 8. Unit synthesis of the
encoder alone gave 46,000 cells at eight lanes, 36,558 at six and 27,064 at four,
about 4,740 cells a lane. The throughput goal of 18.0 pixels a cycle therefore
keeps its plan value and the blanking rule is unchanged.

The spine is well over its estimate of 28,000 cells. The four receive FIFOs hold
16 beats of 256 bits each and account for about 16,400 of its registers, and the
pixel FIFOs and boundary stages for most of the rest. The synthesized count stays
below 1.5 times the specification's 56,000 cells, the size check's bound, but the
plan's estimate was too low. A cut of the beat credit from 16 to 12 would save
about 4,000 registers; it was not made, because the plan's nine-beat need for a
raw tile and the credit loop leaves little margin below 16.

The slack figures in the table of runs are the synthesizer's own estimates with
ideal clocks and fan-out wire loads, before any repair.

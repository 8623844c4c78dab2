Runs
====

Each row is one run of the flow or of sign-off that decided something. Runs
are named by date and number, and every figure in the README and the documents
names its run. Timing is at SS in ``func`` unless the row says otherwise. Area
is the standard-cell area reported by the placer. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area
     - record
   * - R1
     - both
     - synthesis
     - -130 (part.), -105 (top), estimate
     - -
     - -
     - -
     - -
     - 57,057 / 72,556 cells
     - `first synthesis <r1_first_synthesis.rst>`_
   * - R2
     - partition
     - detailed placement
     - -722
     - -
     - -
     - -
     - -
     - -
     - `placement trials <r2_placement_trials.rst>`_
   * - R3
     - partition
     - detailed placement
     - -6.4
     - -13.6
     - 17.9 (ideal clocks)
     - 0
     - -
     - 62,432 cells, 64% utilization
     - `placement trials <r2_placement_trials.rst>`_
   * - R3
     - top
     - detailed placement
     - +10.0
     - 0
     - 19.9 (ideal clocks)
     - 0
     - -
     - 79,476 cells, spine 67%
     - `placement trials <r2_placement_trials.rst>`_

B1: testbench on the RTL and the throughput figure
==================================================

The twelve runs of the top-level testbench ran in Verilator on the RTL of
commit 5ec29d1, as sign-off builds them, 16.8 s together on a loaded machine.
All twelve print BENCH PASS. The ``commands`` run also passes in the project's
four-state simulator.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - what it covers
   * - ``+test=workload``
     - 10,535
     - all eight ports at full rate, memory latency 200 cycles, memory and
       counters against the model's files
   * - ``+test=case`` (random, drops, limits, edge)
     - 9,207 to 16,119
     - the model's file cases with back-pressure on both AXI channels
   * - ``+test=overrun``, ``+test=eventstall``
     - 6,141 and 7,797
     - strip-buffer overrun and a long AW stall with frames arriving
   * - ``+test=frames``
     - 11,650
     - raw data under back-pressure, COMMIT during an open frame, completion
       after the last response, error responses
   * - ``+test=rules``
     - 20,381
     - line and frame rules, limits, long lines
   * - ``+test=resets``, ``+test=resetsweep``
     - 13,307 and 19,506
     - each reset alone and together at minimum length, swept over two pixel
       periods, first access after each release
   * - ``+test=commands``
     - 21,821
     - every packet kind on every unit

The workload prints ``FIGURE pixels_per_cycle 19.35``, against the goal of
18.0. Sign-off's bench check read the same figure in run S1.

Two runs of this session failed before fixes and are kept as they stand: the
``drops`` case expected ignored lines to count in LINES_DROPPED, and the reset
runs saw ``cmd_ready`` and ``bready`` high for two cycles after ``rst_n`` fell.
Both were RTL faults, mended in commit d5129d7.

Not covered by the bench: the scan capture cycle (finding L5), counter
saturation, and the 64-outstanding limit at its edge. The four-state simulator
was run on the ``commands`` and ``workload`` runs only.

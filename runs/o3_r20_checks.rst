O3: own checks and hand-off of R20
==================================

Run O3 is ``make signoff-own handoff`` at commit 9462bf3 on the layout R20
(partition R13 inside), in the main checkout's build, beside the top's
sign-off S21: flat timing (four sessions of two threads), flat clocks, the
final-layout area check, the four-state reset check, the scan simulation,
equivalence of both final netlists, and ``make handoff`` with the partition
budget check. It took 619 s and ended with ``own checks: 0 failed`` and
``PASS budgets``. ``make handoff-budgets-bad`` then failed a copy with one
pin's budget exceeded, on that pin (``u_partition2/in0_data[5]``, margin
-166.5 ps), as it must. The flat figures equal those that E23 read on its
own build of the same files. ``make flow-gate`` on R20 afterwards passed 32
of 32 items at each level (unconstrained endpoints, SDC names, macros,
supply pins, unrouted nets, router violations and slack in both modes at
both corners), in 86 s.

Flat timing
-----------

Slack in ps. Setup includes the delay bounds on the pixel crossings; the
recovery and removal rows are the worst of their own groups.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - worst path (start to end)
     - slack
   * - func
     - SS
     - setup
     - ``u_writer1.g_partition[0].u_fifo.beat_read[9]`` to ``u_writer1.u_manager.axi_wdata[21]``
     - +8.6
   * - func
     - SS
     - hold
     - scan link in ``u_partition0``: ``g_lane[7].u_lane.measure_pixel_late[0]`` to ``measure_residual_left[0]``
     - +23.5
   * - func
     - SS
     - recovery
     - ``pix6_rst_n`` to ``g_port[6].u_fifo.u_read_reset.stage1``
     - +14.3
   * - func
     - FF
     - setup
     - ``pix6_rst_n`` to ``g_port[6].u_fifo.u_read_reset.stage1`` (recovery)
     - +109.2
   * - func
     - FF
     - hold
     - the same scan link
     - +8.6
   * - shift
     - SS
     - setup
     - ``u_reset_control.fifo_core_rst_n`` to ``g_port[5].u_fifo.write_gray[2]`` (689.6 ps bound)
     - +53.9
   * - shift
     - SS
     - hold
     - the same scan link
     - +23.5
   * - shift
     - FF
     - setup
     - ``u_reset_control.fifo_core_rst_n`` to ``g_port[5].u_fifo.write_gray[2]`` (689.6 ps bound)
     - +377.0
   * - shift
     - FF
     - hold
     - the same scan link
     - +8.6

Every session ends with no violating endpoint in setup, hold, recovery or
removal. Against R19 (run O1): func setup +8.6 ps (was +7.6), the
``pix6_rst_n`` recovery +14.3 ps (the pixel reset's margin, 19.3 ps in S14),
shift setup +53.9 ps (was +62.1), hold unchanged.

Excerpt, the worst setup path (func, SS):

.. code-block:: text

   Startpoint: u_writer1.g_partition[0].u_fifo.beat_read[9]$_DFFE_PP_
   Endpoint: u_writer1.u_manager.axi_wdata[21]$_DFFE_PP_
                         564.9  564.9   clock network delay (propagated)
      1    0.7   24.0   64.7  629.6 v u_writer1...beat_read[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     22   29.2   82.5   55.4  764.4 v load_slew30191/Y (BUFx3_ASAP7_75t_SL)
      1    0.7   25.9   86.1  850.4 v _102073_/Y (OA332x1_ASAP7_75t_R)
                 16.8    0.1 1141.7 ^ u_writer1.u_manager.axi_wdata[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                       478.3 1167.9   clock network delay (propagated)
                       -20.0 1147.9   clock uncertainty
                        24.7 1172.7   clock reconvergence pessimism
                       -22.3 1150.3   library setup time
                               8.6   slack (MET)

Clocks
------

Insertion of ``clk`` from its pin to any clock pin: 591.3 ps at SS and
369.1 ps at FF (limit 645 ps). Skew inside each partition copy: 42.6 ps at SS
and 31.6 ps at FF (limit 60 ps). Skew across the chip: 103.6 ps at SS and
70.1 ps at FF (limit 120 ps), from the earliest beat capture register
(``g_partition[0].u_beat_pin_data.q[188]``, moved up the tree on purpose) to
the latest spine register. The pixel clocks stay at 10.7 ps of skew or less.

Final layout
------------

======================  ==================  ==================  ============
item                    partition           top                 chip
======================  ==================  ==================  ============
utilization, outline    65.1%, 285.120 x    channels 4.032 um   -
                        190.080 um          west and east
hold buffers (7%)       2.13%               5.11% (15,364)      3.03%
SLVT cells (28%)        12.42%              12.07%              12.32% of
                                                                376,136
======================  ==================  ==================  ============

Partition budgets
-----------------

``make handoff`` wrote one SDC an instance, the latencies and the check
(``build/handoff/budgets/``). Worst margin of each instance, ps:

=================  ======  ======  =============================================
instance           orient  margin  where
=================  ======  ======  =============================================
``u_partition0``   R0      +25.6   ``beat_data[95]`` output maximum, func SS
``u_partition1``   R0      +25.1   ``in1_data[40]`` input maximum, func SS
``u_partition2``   MY      +23.7   ``beat_data[147]`` output maximum, func SS
``u_partition3``   MY      +28.0   ``beat_data[46]`` output maximum, func SS
=================  ======  ======  =============================================

The north copies' pixel inputs, which missed by up to 68.8 ps in R19, keep
25.1 to 32.2 ps; the ``beat_`` outputs' minimum, which missed by up to
32.3 ps, now reads 45.2 to 53.8 ps against the window's floor of -25 ps.

CI
--

Run CI1 is ``.ci/run`` at commit 42a5f03 (the code of 9462bf3 and the
records of R20) in a fresh worktree with an empty build folder and ``HOME``
unset, at low priority beside S21: it ended with ``19 passed, 0 failed`` in
4,472 s. Its build of both levels gave the same final DEF and netlists as the
main checkout's R20, byte for byte.

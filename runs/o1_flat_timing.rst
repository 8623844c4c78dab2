O1: flat timing of R19
======================

Run O1 is ``make flat-timing flat-clock`` at commit a10d1fa on the R19 layout
(partition R13 inside), four sessions of two threads each, one a mode and
corner. Each session reads both final netlists, the top's SPEF and one SPEF a
partition instance, and the top's SDC with the partition's own SDC for the
paths inside the instances. The sessions took 42 to 65 s and up to 2.5 GB each.
The figures equal those of the own checks run on R19 in the session before.

Worst paths
-----------

Slack in ps. Setup includes the delay bounds on the pixel crossings.

=======  ======  =====  =====================================================  ======
mode     corner  check  worst path (start to end)                              slack
=======  ======  =====  =====================================================  ======
func     SS      setup  ``u_writer0.g_partition[0].u_fifo.beat_read[7]`` to     +7.6
                        ``u_writer0.u_manager.axi_wdata[163]``
func     SS      hold   ``u_partition0/...g_lane[7].u_lane.measure_pixel_late    +23.5
                        [0]`` to ``...measure_residual_left[0]`` (scan link)
func     FF      setup  ``pix3_rst_n`` to ``g_port[3].u_fifo.u_read_reset.       +114.3
                        stage1`` (recovery)
func     FF      hold   same scan link in ``u_partition0``                     +8.6
shift    SS      setup  ``u_reset_control.fifo_core_rst_n`` to                  +62.1
                        ``g_port[5].u_fifo.write_gray[1]`` (689.6 ps bound)
shift    SS      hold   same scan link in ``u_partition0``                     +23.5
shift    FF      setup  ``u_reset_control.fifo_core_rst_n`` to                  +381.2
                        ``g_port[5].u_fifo.write_gray[2]`` (689.6 ps bound)
shift    FF      hold   same scan link in ``u_partition0``                     +8.6
=======  ======  =====  =====================================================  ======

Every session ends with no violating endpoint in setup, hold, recovery or
removal. The clock check passes at both corners: insertion of ``clk`` 582.4 ps
at SS and 362.9 ps at FF, skew inside a partition 42.6 ps at SS and 31.6 ps at
FF, over the chip 73.8 ps and 46.0 ps.

Excerpts
--------

The worst setup path, func at SS. The launch flop in the writer's receive
FIFO drives the AXI write data mux through five buffers, so the path's margin
sits in the fanout tree that the routed repair built.

.. code-block:: text

   Startpoint: u_writer0.g_partition[0].u_fifo.beat_read[7]$_DFFE_PP_
   Endpoint: u_writer0.u_manager.axi_wdata[163]$_DFFE_PP_
                         560.1  560.1   clock network delay (propagated)
      1    1.3   29.9   69.9  630.0 v u_writer0...beat_read[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     23   23.1   68.1   70.2  885.1 v load_slew30592/Y (BUFx3_ASAP7_75t_SL)
      1    0.5   24.9   89.8  974.9 v _098518_/Y (OA332x1_ASAP7_75t_R)
                 19.4    0.0 1137.6 ^ u_writer0.u_manager.axi_wdata[163]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                       474.4 1164.0   clock network delay (propagated)
                       -20.0 1144.0   clock uncertainty
                        24.2 1168.2   clock reconvergence pessimism
                       -22.9 1145.3   library setup time
                               7.6   slack (MET)

The worst hold path, func at FF. It is a scan link inside the partition, from
one lane register's output to the next register's scan input. The same link
sets the worst hold in shift.

.. code-block:: text

   Startpoint: u_partition0/u_encoder.g_lane[7].u_lane.measure_pixel_late[0]$_DFF_P_
   Endpoint: u_partition0/u_encoder.g_lane[7].u_lane.measure_residual_left[0]$_DFF_P_
                       286.1  286.1   clock network delay (propagated)
      2    1.2   13.1   25.4  311.6 v .../measure_pixel_late[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                 13.1    0.1  311.6 v .../measure_residual_left[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                       330.8  330.8   clock network delay (propagated)
                         8.0  338.8   clock uncertainty
                       -44.2  294.6   clock reconvergence pessimism
                         8.4  303.0   library hold time
                               8.6   slack (MET)

Not covered
-----------

The sessions read the one extraction that the final stage writes for both
corners, so the FF figures carry SS wire parasitics. The flat run times the
partition instances from their own netlists and SPEF, not from their Liberty
views.

E25, R21 and O4: scan chain ends off the moved boundary groups
==============================================================

The top's whole sign-off of R20 (S21) failed ``clocks`` on two registers
only: sign-off holds every register on a path of the top's own ports within
34.48 ps of the clock's mean arrival, scan ports included, and two scan chain
ends were registers of beat capture groups that the global route stage moves
up the tree (section "E24: the port registers" of the record of E17 to E24).
The runs below keep the groups' moves and move the chain ends instead: a chain
may neither start nor end on a spine register at the partition pins (the
registers that ``flow/top/boundary_registers.tcl`` finds, a superset of the
groups that move). Every run here is in the main checkout's build, at
8 threads, from R20's databases.

E25: chain ends moved at the tree stage
---------------------------------------

The chain reordering along the tree (``flow/common/scan_reorder.tcl``, inside
the tree stage) was given the boundary registers as flops that may not end a
chain, and swapped each such end with the nearest flop of its chain that may.
Three ends moved (the first flops of ``scan_in[0]`` and ``scan_in[1]``, the
last of ``scan_in[3]``), and the tree was the same as R20's, but the new first
flop changes where the nearest-leaf walk starts, so most links of those chains
changed (36,101 links against 36,135) and with them every later repair. The
top was rebuilt from the tree stage to GDS:

==========================  ==============  ==============
stage (func, SS setup)      R20             E25
==========================  ==============  ==============
global route                -41.0 ps        -98.5 ps
first detailed route        -32.5 ps        -104.4 ps
routed repair (8_eco)       +8.7 ps         -93.4 ps
SLVT share                  12.1%           8.5%
==========================  ==============  ==============

The worst path after the routed repair (``u_writer0.u_manager.order_read[1]``
to ``axi_wstrb[16]``) runs through two slew buffers of 72 and 124 ps that the
repair on the global routes left in RVT and LVT; its setup repair had stopped
at -21.7 ps, where R20's stopped at -11.4 ps. The change was taken back; the
tree stage stays as in R20.

R21: chain ends moved on the routed layout
------------------------------------------

Commit 77623ec moves the ends in the top's fix stage on the routed database
(``flow/top/scan_ends.tcl``, sourced by ``flow/top/eco_fixes.tcl`` inside
the incremental routing window, ahead of the routed repair), so that every
stage before it stays R20's. Chain discovery is shared with the reordering
(``flow/common/scan_chains.tcl``) and now also passes the hold delay cells
(``HB*``) that the repairs put on scan links; the tree stage's databases of
both levels came out byte for byte as before (same MD5), so the global and
detailed routes were not redone. The first try stopped with an error,
because the chains broke at those delay cells (a chain of one flop); the
step also checks that its chains hold every scan flop.

``build/flow/reports/twe_top_scan_ends.txt`` of R21:

.. code-block:: text

   scan_in[1]     start u_writer0.u_manager.address_q\[23\]$_DFFE_PP_ for g_partition\[0\].u_beat_pin_data.q\[30\]$_DFF_P_
   scan_in[0]     start g_port\[0\].u_fifo.out_word\[3\]$_DFF_P_ for g_port\[0\].u_pin_word.q\[1\]$_DFF_P_
   scan_in[3]     end   u_writer1.g_partition\[1\].u_fifo.g_beat\[9\].entry_word\[185\]$_DFF_P_ for g_partition\[3\].u_beat_pin_data.q\[132\]$_DFF_P_
   chain ends moved: 3, nets routed again: 11, link buffers removed: 7

Flow results of R21 against R20:

==========================  ==============  ==============
item                        R20             R21
==========================  ==============  ==============
setup at SS (final)         +8.65 ps        +5.84 ps
hold at FF (final)          +10.21 ps       +6.25 ps
standard cells              102,843         102,694
hold buffers                5.11%           5.11%
SLVT share                  12.1%           12.0%
==========================  ==============  ==============

Diagnostic, not a check: a scratch session on each final database read the
clock arrival (midpoint of early and late) of every chain end and every
register on a chip port path against the mean over all register clock pins.
On R20 it named the same two registers as S21 (-73.1 ps at SS and -44.9 ps at
FF, where S21 read -69.9 and -43.3 ps); on R21 no such register was more than
30 ps from the mean at either corner. Only sign-off's ``clocks`` judges this.

O4: own checks and hand-off of R21
----------------------------------

``make signoff-own handoff`` on R21 in the main checkout's build, with the
code of commit 77623ec: ``own checks: 0 failed`` and ``PASS budgets``.

Flat timing, slack in ps (every session ends with no failing endpoint):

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
     - ``u_writer0.u_manager.orders[4][4]`` to ``u_writer0.u_manager.axi_wdata[255]``
     - +5.8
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
     - ``scan_in[1]`` to the chain's new first flop ``u_writer0.u_manager.address_q[23]``
     - +6.2
   * - shift
     - SS
     - setup
     - ``u_reset_control.fifo_core_rst_n`` to ``g_port[5].u_fifo.write_gray[2]`` (689.6 ps bound)
     - +53.9
   * - shift
     - SS
     - hold
     - the partition scan link above
     - +23.5
   * - shift
     - FF
     - setup
     - ``u_reset_control.fifo_core_rst_n`` to ``g_port[5].u_fifo.write_gray[2]``
     - +377.0
   * - shift
     - FF
     - hold
     - ``scan_in[1]`` to ``u_writer0.u_manager.address_q[23]``
     - +6.2

Excerpt, the worst setup path (func, SS); the capture register is clocked
92 ps before the launch register:

.. code-block:: text

   Startpoint: u_writer0.u_manager.orders[4][4]$_DFFE_PP_
   Endpoint: u_writer0.u_manager.axi_wdata[255]$_DFFE_PP_
                         574.8  574.8   clock network delay (propagated)
      2    2.4   43.3   78.7  653.5 ^ u_writer0.u_manager.orders[4][4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     22   21.1   63.9   60.1  983.8 ^ load_slew30738/Y (BUFx4_ASAP7_75t_SL)
      1    0.4   15.9   29.2 1056.5 ^ hold37320/Y (HB1xp67_ASAP7_75t_R)
      1    0.7   22.1   31.9 1088.4 ^ hold54732/Y (HB1xp67_ASAP7_75t_R)
                 17.0    0.0 1150.5 v u_writer0.u_manager.axi_wdata[255]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                       482.8 1172.4   clock network delay (propagated)
                       -20.0 1152.4   clock uncertainty
                        17.1 1169.5   clock reconvergence pessimism
                       -13.2 1156.3   library setup time
                               5.8   slack (MET)

Clocks: insertion of ``clk`` 591.3 ps at SS and 369.1 ps at FF (limit
645 ps); skew in each partition copy 42.6 ps at SS and 31.6 ps at FF (limit
60 ps); skew across the chip 103.7 ps at SS and 70.2 ps at FF (limit 120 ps).
Final layout: top hold buffers 5.11% (15,359 cells), SLVT 12.04% of 102,787
standard cells; chip hold buffers 3.03%, SLVT 12.32%. Scan simulation: 0
failures over 44 chains at the top and 8 in the partition. Equivalence of both
final netlists to the RTL: EQUIVALENT.

Partition budgets (``make handoff``), worst margin of each instance:

=================  ======  ======  =============================================
instance           orient  margin  where
=================  ======  ======  =============================================
``u_partition0``   R0      +25.5   ``beat_data[95]`` output maximum, func SS
``u_partition1``   R0      +9.7    ``in1_data[57]`` input maximum, func SS
``u_partition2``   MY      +23.8   ``beat_data[147]`` output maximum, func SS
``u_partition3``   MY      +26.1   ``in1_data[27]`` input maximum, func SS
=================  ======  ======  =============================================

Weaknesses of R21
-----------------

* Top setup is thinner than R20's: +5.8 ps flat (R20 +8.6 ps), on a path
  whose capture register is clocked 92 ps before its launch register and
  which carries two hold delay cells.
* Hold at FF is +6.2 ps flat (+2.3 ps in sign-off, S23), on the new scan
  input link of chain 1. The replacement end is chosen by distance alone,
  not by its clock arrival: ``u_writer0.u_manager.address_q[23]`` is clocked
  347.7 ps at FF against the input's reference of 301.1 ps (flat), so the
  scan input needs hold delay that the routed repair gave it only to the
  flow's margin. Choosing the end among flops near the clock's mean would
  leave more.
* The budget margin of ``u_partition1/in1_data[57]`` fell from +25.1 ps to
  +9.7 ps; nothing in the chain-end step touches that path, so the routed
  repair's different course is the likely cause (not traced).
* The exclusion is a superset: a chain end may not be any boundary register,
  moved or not (``scan_in[0]``'s first flop was a launch register whose group
  did not move).

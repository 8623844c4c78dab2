R7 to R13: closing the top's setup, resets and port registers
=============================================================

R6 left the routed top at -31.8 ps at SS. Its worst paths ran from
``axi1_wready`` and ``axi1_awready`` into the AXI output registers, and from
``pixN_rst_n`` into the pixel FIFOs' reset gates. The first whole top sign-off
(S2) also failed removal and hold on ``pixN_rst_n`` in shift. This record
covers the runs that closed most of that. Every run starts from the commit named
in its row of the table of runs, with the partition of run E2.

R7 and R8: the AXI ready paths
------------------------------

R7 reran the top from the tree on the committed RTL. The ready pins still
gated the load condition of every output register, so 275 ps of logic and
buffering lay between the pin and some 330 flops.

.. code-block:: text

   Startpoint: axi1_awready (input port clocked by clk)
   Endpoint: u_writer1.u_manager.address_q[34]$_DFFE_PP_
    ...  550.5 clock network delay (propagated)      launch, mean arrival
    ...  455.7 clock network delay (propagated)      capture
                             -25.2   slack (VIOLATED)

The output registers now load whenever their channel is free (commit fa9f4dd),
so a ready pin only chooses between holding and loading. R7 also showed the
AXI and command registers at the north edge up to 29 ps before the mean clock
arrival, against sign-off's window of 30 ps. R8 aimed every register that
captures from a data input 15 ps late. That moved them into the window, but
their short internal paths then needed hold buffers in front of D, on the port
path itself (``rsp_ready`` to ``rsp_data``, -24.5 ps, three hold buffers).
From R9 on, only the clk registers are aimed late, by 8 ps.

R8 to R11: the reset paths
--------------------------

With the reset constraints of commit 83db76c, ``pixN_rst_n`` is a pixel port in
func and ``rst_n`` keeps its one-period bound. Moving ``rst_n`` to the north edge,
beside the handshake pins it drops, took those paths from -101 ps to -14 ps at
the tree (R8). Keeping the synchronizer in a region by the pin made it worse
(R10, -647 ps): synthesis shares one inverter between the synchronizer and the
eight FIFO reset gates, which pulled it to the south edge, and ``rst_n`` ran down
the spine and back. With the inverters in the region too, the south gates
missed instead (R11, -151 ps), because the router's slew repair chained small
buffers the whole height of the spine, and no repair step works on recovery
paths. Commit d611b9c ended this by giving the FIFOs a registered copy of the
core reset, so ``rst_n`` stays at the north end.

R12 and R13
-----------

.. list-table::
   :header-rows: 1

   * - run, stage
     - SS setup (ps)
     - SS TNS (ps)
     - FF setup (ps)
     - hold (ps)
   * - R6, routed
     - -31.8
     - -1,806
     - +87.7
     - +8.4 (FF)
   * - R12, clock tree
     - -41.4
     - -
     - +87.9
     - +6.1 (FF)
   * - R12, global route
     - +2.8
     - 0
     - +112.0
     - +9.7 (FF)
   * - R12, routed and extracted
     - -7.9
     - -43.5
     - +114.0
     - +9.6 (FF), +26.5 (SS)

R12's worst paths after routing are inside the writer: the receive FIFO's read
pointer into the header collector's clock gate enable and into the W skid
register (-7.9 ps). Every reset path meets (``pix3_rst_n`` into its read-side
synchronizer +19.1 ps, ``rst_n`` +126 ps). The latest spine flop's clock arrives
582 ps after the pin at SS (R6: 643 ps). Detailed routing cost 10 ps against
the global-route estimate, so R13 adds a stage that repairs on the extracted
routed layout and routes the changed nets again (commit 770a261).

Flat timing of R12 (``make flat-timing``, spine and four partition netlists
with their SPEF): -9.3 ps setup at SS in func on the same paths, everything
else met in func and shift at SS and FF, hold +8.6 ps at FF at worst. Flat
clocks: insertion 582.3 ps at SS (limit 645), skew 42.6 ps in a partition and
73.8 ps across the chip (limits 60 and 120).

R13 reran both levels with the routed repair stage. The partition came out
exactly as before (+21.6 ps setup at SS, +8.6 ps hold at FF). At the top the
repair kept two rounds and took setup from -7.7 ps to +6.0 ps at SS, with hold
+26.5 ps at SS and +9.6 ps at FF, TNS 0 and no router violations. The worst
paths left are the receive FIFO into the W skid register and the W data
registers to their pins (+6.0 ps), and ``pix3_rst_n`` into its read-side
synchronizer (+19.1 ps).

.. code-block:: text

   twe_top after eco, func mode
   SS  setup WNS     5.98 ps   hold WNS    26.46 ps
   FF  setup WNS   113.95 ps   hold WNS     9.63 ps
   all corners: setup TNS 0.0 ps, hold TNS 0.0 ps
   hold buffers 10709, 683.9 um2, 3.41% of cell area
   RVT 73.7%, LVT 14.4%, SLVT 11.9% of cells

Not run on R12: the whole sign-off. R13's whole sign-off is run S4.

R14 and R15: after S4
---------------------

S4 found the R13 top 10.4 ps short at SS on ``cmd_data[1]`` into the command
word, a path that the flow's own extraction gives positive slack, and 22 clock
gate SE pins of the ``scan_en`` tree over the 320 ps slew limit. Two changes
were tried, and both were taken back:

* R14 lifted the case analysis on ``scan_en`` and ``test_mode`` for one more
  ``repair_design`` on the global routes, so that the tree would be repaired on
  real wires. Setup at SS fell to -72 ps at the global route and -52 ps routed,
  on the W skid register's enable.
* R15 let the top's routed repair aim 20 ps further on. Both of its rounds lost
  total slack (-42 and -45 ps) and were undone, which left -7.9 ps.

R13 stays the layout of record, and both misses stand in the pending list.

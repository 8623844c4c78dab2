R5 and R6: closing the top's setup misses
=========================================

R4 left the routed top 439 ps short at SS. The paths named two causes, and
commit 5ec29d1 mended both (see R4): ``rst_n`` lost its input delay at the
clock's mean arrival and keeps only its 689.6 ps bound, and the W channel got a
skid register so that ``wready`` steers only the registers at the pins.

R5 reran the top from synthesis on that commit, with the R4 partition views.

.. list-table::
   :header-rows: 1

   * - run, stage
     - SS setup (ps)
     - SS TNS (ns)
     - FF setup (ps)
     - FF hold (ps)
   * - R4, routed
     - -439
     - -4.48 (both corners)
     - -129
     - +9.3
   * - R5, global route
     - -52.5
     - -7.79 (both corners)
     - +88.2
     - -1.1
   * - R5, routed
     - -64.1
     - -5.66 (both corners)
     - +92.1
     - +10.3

At R5's global route the worst paths ran from the order queue into the W data
clock gate (-52 ps), whose clock pin sits high in the tree, and through the
10 x 8 bit product of the dropped-tile count (-52 ps). Commit c0ffd31 moved the
W output and skid registers to plain enables and split the product into two
half products. After routing, R5's worst paths are ``axi0_wdata`` flops to their
pins (-64 ps) and ``pixN_rst_n`` into the pixel FIFOs' reset gates (-27 ps).

R6 reruns the top on commit 75db30c; its figures are in the table of runs.

R6, routed on commit 75db30c: setup -31.8 ps at SS (TNS -1.8 ns over both
corners), +87.7 ps at FF, hold +8.4 ps at FF, no router violations. The latest
spine flop's clock arrives 643.2 ps after the ``clk`` pin at SS, 1.8 ps inside
the 645 ps limit, and the spine flops spread 64 ps. The worst paths left:

.. code-block:: text

   Startpoint: axi1_wready (input port clocked by clk)
   Endpoint: u_writer1.u_manager.axi_wdata[218]$_DFFE_PP_      -31.8 slack
   Startpoint: pix3_rst_n (input port clocked by pix3_clk)
   Endpoint: _094623_/B (internal path endpoint)                -31.1 slack

``wready`` still reaches the 256 enables of the W output register through one
gate, and a pixel reset still reaches the gates that join it with the core
reset too late after its 445 ps budget. Both are open.

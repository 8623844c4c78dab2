E12 to E16: the spine laid out to the partition's budgets
=========================================================

The routed spine of R19 does not keep the budgets that the partition was
signed off to (554 pin misses in run O2). These runs change the contract and
then lay the spine out against it. None of them became the layout of record:
R19 stays, and the budget item stays open. The figures below are from the
runs' own reports, kept with the session's build and not committed.

Causes in R19
-------------

Read from the top's routed database at SS (``report_checks`` through the
worst pins) and from the partition's own routed database, with the same views,
constraints and extraction as the flow, in scratch sessions that are not
committed:

* ``u_partition1/in1_data[61]``: the spine's pixel stage register
  ``g_port[3].u_pin_word`` is clocked at 562.9 ps, about 95 ps after the
  partition's mean register arrival (185.1 ps at the ``clk`` pin plus 282.0 ps
  inside). Its path to the pin is a weak clock-to-output (111.2 ps), an
  inverter and two wire buffers, 322 ps in all.
* Inside the partition, ``in1_data[46]`` passes six hold buffers (220 ps at
  SS) before its first register, which the input minimum of 0 asks for. At
  330 ps the pixel inputs have 10.3 ps left at SS (the partition's worst
  setup path in S17, ``in0_data[54]``), so the partition cannot give the spine
  the 404 ps that it uses.
* ``beat_`` outputs: the spine's capture registers are clocked after the
  partition's reference, so the output minimum of 0 leaves them short of hold
  (down to -57.3 ps); the partition's outputs hold about 33 ps beyond it at
  FF.
* ``tile_valid`` of ``u_partition1`` reaches a spine clock gate through 245 ps
  of wire buffers (-78.1 ps against 330 ps); the partition's tile outputs have
  over 130 ps to spare at 330 ps.
* Scan pins in ``shift``: the top gives its own scan ports 2.0 ns outside, so
  the spine's path on to a partition adds to that, and 2.0 ns at the partition
  can never hold (down to -635.2 ps on ``scan_en``).

The split by pin group
----------------------

Commit 77124b7 gives each group the share that the partition can spare on its
routed layout R13 and that the spine needs (``constraints/twe_partition_budgets.sdc``
and the matching ``[[timing.port]]`` entries). The partition's side was
measured with the sign-off's timing checks alone on R13
(``signoff run signoff/twe_partition.toml --only timing``):

=============================  =====================================================
split                          sign-off timing of R13
=============================  =====================================================
pixel inputs 340, scan in 350  all eight timing checks pass; setup +0.3 ps at SS
                               (``in0_data[54]``), hold +3.9 ps in ``shift`` at FF
pixel inputs 335, scan in 345  ``slack`` passes; setup +5.3 ps at SS, hold +3.9 ps
(the committed split)          in ``shift`` at FF
=============================  =====================================================

Against the committed split, R19's own spine still misses 248 pins (worst
-68.8 ps, ``u_partition1/in1_data[61]``): the north copies' pixel inputs and
the ``beat_`` output hold, in both modes. Every scan pin and the tile outputs
now fit.

The budget model
----------------

Commit 2a7da91 writes a copy of the partition's views whose boundary arcs say
what the budgets promise (``flow/top/budget_model.py``) and lets the top's
layout read it (``PARTITION_MODEL=budget``). The runs below were made in a
worktree of those changes before they were committed, at four threads, with
the partition of R13 unchanged, beside the release runs. Each starts from the
top's floorplan; synthesis is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - flow, SS setup / FF hold (ps)
     - budget check
     - flat timing (ps)
   * - E12
     - ``MODEL_CLOCK=mean``; pixel inputs 340, scan 3.0 ns both ways in shift
     - final +6.2 / +9.7
     - PASS, worst margin +12.1 (``u_partition1/scan_en``, shift SS)
     - func SS -6.4 (6 endpoints, ``axi1_wdata[67]``); shift SS -82.0
       (11 endpoints); hold met (+23.5 SS, +8.6 FF)
   * - E13
     - as E12, with a shift-mode setup pass inside the tree stage
     - tree stage -814.9; stopped at detailed routing
     - -
     - -
   * - E14
     - ``MODEL_CLOCK=view``, ``TOP_SHIFT_REPAIR=1``; scan 4.0 ns in, 3.0 out
     - final -51.0 / +9.7
     - PASS against the committed split, worst margin +16.3
       (``u_partition0/reg_wdata[3]`` min, shift FF)
     - not run
   * - E15
     - ``MODEL_CLOCK=mean``, ``TOP_SHIFT_REPAIR=1``, the committed split
     - global route -120.4; stopped at detailed routing
     - -
     - -

E16 kept R19 as routed and read the model only in the routed repair (the
stage that repairs on the extraction and routes the changed nets again), at
four threads. Against the model the routed R19 reads -82.6 ps of setup
(``g_port[3].u_pin_word.q[61]`` to ``u_partition1``) and -65.0 ps of hold at SS
(-30.7 ps at FF, the ``beat_`` capture registers); after the repair the
figures were the same (-82.6 and -65.1 ps at SS). A repair on the routed
layout cannot move misses of that size.

What they show:

* The model does its job: in E12 and E14 the spine keeps every partition
  budget at both corners in both modes, with 12 to 16 ps to spare.
* E12's shift miss is a crossing bound that only ``shift`` times: with
  ``test_mode`` high the reset bypass joins ``u_reset_control.fifo_core_rst_n``
  (``clk``) to ``g_port[6].u_fifo.write_gray[2]`` (``pix6_clk``) directly,
  through six wire buffers and two hold buffers. Every repair of the flow
  reads ``func`` only. R19 meets it by its placement.
* E13: reading the shift constraints over the func ones in one session
  defined every clock anew (STA-9735), after which the tree stage reported
  -814.9 ps on ``u_writer0.u_manager.order_read[0]`` to ``axi_wdata[73]``, a
  path that meets in every other run. The shift pass therefore runs in a
  session of its own (``flow/top/shift_repair.tcl``). It lifts shift setup at
  the tree from -102.1 to +290.4 ps (E14) and +303.0 ps (E15).
* What the new placements lose are the spine's own port and reset paths:
  E12's AXI write data outputs in flat timing, E14's ``pix6_rst_n`` into the
  read-side reset synchronizer (-51.0 ps) and AXI address outputs (-35.9 ps),
  E15's AXI address outputs (-120.4 ps at global route). R19 closed those over
  many rounds with its placement of port registers and its routed fixes; a
  placement moved by the model undoes them.

Where this leaves the item
--------------------------

The budget target stays open after these three ways of reaching it (the
model through the whole top flow with the tree balanced to the mean, E12 and
E15; with the view's tree and a shift pass, E14; in the routed repair alone,
E16). Its best figure is E12: every budget kept (worst
margin +12.1 ps), with a layout that misses flat timing by 6.4 ps in func and
82.0 ps in shift. The next round keeps R19's placement aids for the port and
reset paths under the model (the AXI and command registers next to their
pins, the read-side reset synchronizers next to their pixel ports), keeps the
shift pass in its own session, and is judged at global route before routing.

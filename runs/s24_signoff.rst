S24 and S25: one clean ``make signoff`` of R22 at commit b5fd34d
================================================================

One run of ``make signoff`` (``SIGNOFF_FLAGS`` left at ``--record``) in a
fresh worktree of commit b5fd34d whose ``build/`` was an empty folder. It
built both levels to GDS with the partition's views, ran the partition's
whole sign-off (S24) beside the top's flow, then the top's whole sign-off
(S25) with the project's own checks and ``make handoff`` (O5) beside it.
``signoff/pending`` was empty. The machine (15 cores, 48 GiB) was not idle: a
mutants run of the top (``signoff run --only lock,mutants -j 2``) shared the
first 42 minutes, and two CI runs (CI3 and CI4, below) shared the last hour of
the partition's sign-off and all of the top's, so the wall times are longer
than the machine alone would give.

Wall times
----------

From ``build/signoff/times.txt`` of the run:

.. code-block:: text

   started 2026-12-26T11:25:32Z at commit b5fd34d, signoff flags --record
   partition-build 228 s, exit 0
   top-build 920 s, exit 0
   signoff-partition 3338 s, exit 0
   own-checks 813 s, exit 0
   signoff-top 8345 s, exit 0
   ended 2026-12-26T14:44:03Z

``top-build`` ran beside ``signoff-partition``, and ``own-checks`` (the own
checks, then ``make handoff``) beside ``signoff-top``. The whole run took
11,911 s (3 hours 19 minutes). The top's sign-off sets the length: its mutants ended at 7,080 s, its constraint audit at 8,183 s and its DRC at 8,326 s, each at ``-j 6``.

The build gave run E27's final DEF and netlist of the top byte for byte (same
MD5). The partition's final DEF and netlist have the same MD5 as the
partition built for run N1 from the same RTL and flow.

S24: ``twe_partition``
----------------------

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  clocks       10 of 10 items passed, 1820 s
   PASS  ir           2 of 2 items passed, 1884 s
   PASS  gatesim      24 of 24 items passed, 3011 s
   PASS  drc          3 of 3 items passed, 3080 s
   PASS  mutants      2 of 2 items passed, 3325 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pixels_per_cycle=19.35 ... die_area_um2=54196 ... cell_area_um2=11765 ... setup_slack_ns=0.005295 hold_slack_ns=0.003879 ...
   SIGNOFF PASS twe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is R13 as in S22, and the figures equal S22's: setup +5.3 ps at
SS (``in0_data[54]`` into ``pixel_data[0][54]``), hold +8.4 ps at FF in func
and +3.9 ps in ``shift``, IR 0.49%. Its bench runs the new testbench on the
new RTL (``bench_pixels_per_cycle`` 19.35). Mutants: 96.7% of the drawn set
and 95.0% of the control set; survivors 26 and 92 (review case C6). The slack
check notes that paths through ``fakeram_256x128`` and ``fakeregfile_64x64``
are estimates, since their views are typical only.

Paths at SRAM pins, read from the run's per-endpoint slack tables
(``timing/MODE/CORNER/sta.tsv``, which list each endpoint's worst path), func
mode:

======  ================================  =========  ================================================
corner  path                              slack      endpoint or start
======  ================================  =========  ================================================
SS      setup, ends at an SRAM pin        +52.3 ps   ``u_bank6.u_ram/addr_in[6]``
SS      setup, starts at an SRAM output   +62.3 ps   ``u_bank1.u_ram/rd_out[25]`` to the staging buffer
FF      hold, ends at an SRAM pin         +16.7 ps   ``u_bank14.u_ram/wd_in[28]``
FF      hold, starts at an SRAM output    +176.1 ps  read data of the payload queue's ``g_quarter[1]``
======  ================================  =========  ================================================

A path from an SRAM output shows in these tables only where it is its
endpoint's worst, so the two rows for outputs are the worst listed, not
necessarily the worst there is.

S25: ``twe_top``
----------------

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 726 s
   PASS  equiv        6 of 6 items passed, 880 s
   PASS  slack        48 of 48 items passed, 973 s
   PASS  lvs          7 of 7 items passed, 1107 s
   PASS  bench        23 of 23 items passed, 2368 s
   PASS  ir           2 of 2 items passed, 3103 s
   PASS  gatesim      24 of 24 items passed, 4310 s
   PASS  mutants      2 of 2 items passed, 7080 s
   PASS  exceptions   3 of 3 items passed, 8178 s
   PASS  clocks       58 of 58 items passed, 8181 s
   PASS  constrained  19 of 19 items passed, 8181 s
   PASS  sdc          30 of 30 items passed, 8183 s
   PASS  drc          3 of 3 items passed, 8326 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_pixels_per_cycle=19.35 ... synth_cells=74708 ... cell_area_um2=20543 ... power_mw=789.8 period_ns=0.6896 setup_slack_ns=0.004988 hold_slack_ns=0.006935 ...
   SIGNOFF PASS twe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``clocks``: the worst register on a chip port path is 20.4 ps from its
clock's mean at FF (``u_writer0.u_manager.address_q[26]``, limit 34.48 ps;
15.2 ps at SS), every pixel port register within 7.8 ps; clock skew 84.7 ps,
latency 499.5 ps (report figures ``port_skew_ns``, ``clock_skew_ns``,
``clock_latency_ns``). Static IR drop 1.96% of VDD (13.7 mV at
``u_partition3``) and 1.86% of VSS. Mutants: 93.3% of the drawn set and 95.0%
of the control set; survivors 2, 23 and 90 (review case C6 and the section on
mutants). ``levels`` read S24's report. ``--record`` wrote R22's figures to
``runs/signoff.csv``.

Slack by mode and corner (ns, from the report's figures):

======  =======  ========  ========
mode    corner   setup     hold
======  =======  ========  ========
func    SS       +0.0050   +0.0324
func    TT       +0.0785   +0.0201
func    FF       +0.1111   +0.0069
shift   SS       +0.0725   +0.0324
shift   TT       +0.2778   +0.0201
shift   FF       +0.3917   +0.0069
======  =======  ========  ========

The worst setup path at SS runs from ``u_writer1.g_partition[0].u_fifo.beat_read[0]``
to ``u_writer1.u_manager.axi_wdata[196]``; the worst hold path at FF is
``cmd_data[10]`` into ``u_command.command_word[10]``. The ``pixN_rst_n``
recovery into the read side's reset synchronizers, which missed in run N1,
has +19.4 ps at SS (``pix3_rst_n``), and the shift paths from
``u_reset_control.fifo_core_rst_n`` into the pixel FIFOs +72.5 ps.

O5: own checks and hand-off
---------------------------

``own checks: 0 failed``: flat timing in func and shift at SS and FF (func
setup +8.0 ps at SS, ``u_writer0.u_manager.order_read[0]`` to
``axi_wstrb[23]``; hold +6.8 ps at FF, ``cmd_data[10]``; recovery +20.0 ps;
shift setup +60.2 ps and hold +6.8 ps), flat clocks (insertion 556.0 ps at SS
and 345.2 ps at FF; skew 42.6 ps in each partition, 90.5 ps across the chip at
SS and 68.5 ps at FF; pixel trees 164.6 to 219.9 ps), final-layout area (top
hold buffers 5.15%, chip 3.05%; SLVT 7.32% and 11.02%), four-state reset of
RTL and netlists at both levels, the scan simulation (0 failures over 44
chains at the top and 8 in the partition, 112,631 chain flops mapped to the
pre-scan netlist), and equivalence of both final netlists to the RTL. ``make
handoff`` built every view, and its budget check passed: ``worst: func SS
u_partition1/in0_data[47] max (R0), margin 21.8 ps``. The flat timing and the
Liberty views of the hand-off are estimates (SRAM views typical only).

What this run is not
--------------------

It is a working run (``--record``), not a release run: ``signoff run
--release`` of both levels, which compares the figures with
``runs/signoff.csv``, has not been run on R22. Release 1.0 stays commit
a151f87 (R19).

CI3 and CI4
-----------

``.ci/run`` at commit fc8e651 (the code of b5fd34d with the FIFO bench's
read-side case) in a fresh worktree with an empty build folder and ``HOME``
unset, beside the top's sign-off above, ended ``19 passed, 1 failed`` (CI3).
``scan-sim-bad`` reported a failure beyond its damage, ``value chain 0``: in
R22's chain order the two flops whose links the damage swaps on chain 5 are
entries of pixel FIFO 1, which the FIFO's out_word registers on chain 0 read
at the clk capture pulse. Commit 2f4372e lets the damaged run fail on the
chains of those readers too, and ``make scan-sim-bad`` on CI3's build then
failed as expected, on the damaged chains and chain 0 alone.

``.ci/run`` at commit 2f4372e (CI4), in a fresh worktree with an empty build
folder and ``HOME`` unset, beside the last 42 minutes of S25: ``20 passed,
0 failed`` in 4,738 s, the flow gate passing 32 of 32 items at each level
(top hold +6.8 ps at FF, the flow's own reading). Its build of both levels
gave the same final DEF and netlists as the ``make signoff`` run above, byte
for byte.

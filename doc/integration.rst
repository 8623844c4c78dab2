Attock-TWE integration notes
============================

Attock-TWE is delivered as one hard macro, ``twe_top``, which contains four
placed copies of the hardened partition ``twe_partition``. It sits between the
eight CSI-2 receivers and the NoC. Its ports and registers are given in the
interface specification, and its floorplan and clocking in the plan.

Clocks and resets
-----------------

The chip must provide the following clocks.

=============================  ================  =========================
clock                          functional rate   source
=============================  ================  =========================
``clk``                        1.45 GHz          core clock, also for AXI
``pix0_clk`` to ``pix7_clk``   900 MHz           CSI-2 receiver of the port
=============================  ================  =========================

The pixel clocks may be asynchronous to each other and to ``clk``, and the
block synchronizes all crossings itself. In functional use ``scan_en`` and
``test_mode`` are tied low. For scan shift both are high and all clocks run at
100 MHz.

``rst_n`` resets the core and ``pixN_rst_n`` resets pixel port N. Both are
active low and may be asserted asynchronously, and the block releases them
through synchronizers inside it. Each must be held for at least the length given
in the interface specification, section Clocks and resets, and ``clk`` and
all pixel clocks must run while ``rst_n`` is low. A pixel reset may be applied
on its own while the other ports run. It breaks the open frame of that port
only.

The I/O budgets that the block is built to are given in the plan, section
Clocks, modes and resets. They count from the mean clock arrival at the block's
port registers, so the chip sees the block's clock insertion only as the
latency in its Liberty view. Like every timing view of the block, that view
comes from timing that reads a typical-only SRAM view scaled by 10%, so it is an
estimate (section Hand-off views).

AXI ports and the NoC
---------------------

Each AXI4 manager has the write channels only, with 256-bit data, 40-bit
addresses and a 4-bit ID that is the pixel port of the write. Manager 0
carries ports 0 to 3 and manager 1 ports 4 to 7. The NoC must answer the writes
of one ID in order, and should accept up to 64 outstanding writes a manager to
keep the throughput at long response latencies.

The memory side of both AXI ports must be reset with ``rst_n``. While
``rst_n`` is low, the NoC interface must drop any write burst that is open and
any response that is still owed, because the managers lose their count of
outstanding writes and start again with none. Writes whose response had not
arrived before the reset are lost, and software must treat the frames that were
open as not written.

Pins
----

The spine runs north to south in the middle of the die, and all pins of the
block are on its north and south edges.

==============  ====================================================
edge            pins
==============  ====================================================
south, west     ``pix0_`` to ``pix3_``, each with its clock and reset
south, middle   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
south, east     ``pix4_`` to ``pix7_``, each with its clock and reset
north, west     ``axi0_``
north, middle   ``cmd_``, ``rsp_``, ``clk``, ``rst_n``
north, east     ``axi1_``
==============  ====================================================

Supply and power grid
---------------------

The block has one supply, ``VDD`` and ``VSS``, in one voltage domain. The
spine's supply pins are its M9 mesh straps, 32 a net, each 1.6 um wide and
running the whole height of the die, and the chip's grid connects to them. The
DEF also marks as pin shapes the ends of the M8 straps on the west and east
edges and of the M7 straps on the south edge.

Each partition has its supply pins on M6 only: 71 straps a net, 0.288 um wide,
across its whole width. Over the partitions the spine runs its M7 straps, which
join those pins to the M8 and M9 mesh above.

=========  =====================================  ==================================
layer      spine                                  partition
=========  =====================================  ==================================
M1, M2     rails on the cell rows                 rails on the cell rows
M5         0.12 um straps, a pair every 5.4 um    0.12 um straps, a pair every
                                                  2.7 um, and every 1.8 um over the
                                                  macros
M6         0.288 um straps, every 5.4 um          0.288 um straps, every 2.7 um;
                                                  the supply pins
M7         0.544 um straps, every 10.8 um, also   none
           over the partitions
M8, M9     1.6 um mesh, every 20 um; the          none
           supply pins on M9
=========  =====================================  ==================================

The static IR drop may be 3% a rail, and the drops of the two levels add, so
the partition is allowed 1% and the spine 2%. The partition's straps are twice
as dense as the spine's, because at a 5.4 um pitch its drop reached 1.55%.

=========  =========  ============  ===
level      allowed    measured      run
=========  =========  ============  ===
partition  1%         0.49%         S17
spine      2%         1.96%         S18
=========  =========  ============  ===

Together that is 2.45% of the 3%. The spine's 1.96% (VDD, at
``u_partition3``) is close to its share. S14 read 1.61% at the clock root;
from S16 on, the top's power counts each partition with the 191 mW of its
own sign-off, and the drop reads 1.96%. The macro power that the grid is sized for is
given in the plan, section Top level.

Partitions in the spine
-----------------------

The four partitions are copies of one netlist and one layout. The two on the
west side of the spine are placed R0, and the two on the east side MY, so that
every copy has its pin edge toward the spine and its pins in the same order
from south to north. The DEF writes these orientations as ``N`` and ``FN``.
The partition's LEF carries ``SYMMETRY X Y``, without which the mirrored
copies could not be placed.

================  ==========  ===========  ====================
instance          place       orientation  origin (um)
================  ==========  ===========  ====================
``u_partition0``  south-west  R0           0, 0
``u_partition1``  north-west  R0           0, 194.112
``u_partition2``  south-east  MY           355.104, 0
``u_partition3``  north-east  MY           355.104, 194.112
================  ==========  ===========  ====================

The partition is 285.120 x 190.080 um, so the two copies on each side are
4.032 um apart. The partition's own sign-off runs in its own frame, and the
flat timing of the whole chip times each placed copy with its extraction. Both
read a typical-only SRAM view scaled by 10%, so their timing figures are
estimates (section Hand-off views).

All signal pins of the partition are on M4 on its east edge, in its own frame,
which is the edge that faces the spine in every copy. From south to north:

==============  ==============================================================
stretch (um)    pins
==============  ==============================================================
1.2 to 79.5     ``in0_``, then ``in1_``
80.0 to 103.8   ``reg_addr``, ``reg_rdata``, ``reg_rvalid``, ``reg_valid``,
                ``reg_wdata``
95.0            ``clk``
104.1 to 110.1  ``reg_write``, ``rst_n``, ``scan_en``, ``scan_in``,
                ``scan_out``, ``test_mode``
110.4 to 188.9  ``beat_``, then ``tile_``
==============  ==============================================================

``clk`` stands in the middle of the edge, among the ``reg_wdata`` pins.

Programming a context
---------------------

Each pixel port has four address contexts, one for each virtual channel, and
context ``4N + v`` serves port N, channel v. A context is set by writing its six
stage registers in the spine (unit 4) and then its number to COMMIT, which makes
the six values active as one set. The register map is in the interface
specification, section Spine registers.

As an example, this sets context 9 (port 2, channel 1) for 1,920 x 1,080 frames
with a payload buffer of raw size at ``0x01_2000_0000`` (32,400 tiles of 128
bytes, 4,147,200 bytes) and a header buffer of 32,400 entries at
``0x01_1000_0000``. Every write packet is a header word and a data word, and an
accepted write is answered with a status word equal to its header.

=============  =============  ==========================
header         data           register
=============  =============  ==========================
0x4400_0008    0x2000_0000    STAGE_PAYLOAD_LO
0x4400_0009    0x0000_0001    STAGE_PAYLOAD_HI
0x4400_000A    0x003F_4800    STAGE_PAYLOAD_SIZE
0x4400_000B    0x1000_0000    STAGE_HEADER_LO
0x4400_000C    0x0000_0001    STAGE_HEADER_HI
0x4400_000D    0x0000_7E90    STAGE_HEADER_SIZE
0x4400_000E    0x0000_0009    COMMIT
=============  =============  ==========================

A frame takes a copy of its context when its frame start reaches the address
unit, and keeps it until it ends. That can be a whole tile row of encoding, or
a whole memory stall, after the partition has opened the frame, so PORT_STATE_q
does not tell when the copy is taken. COMMIT_PENDING (spine address 0x0F) does:
bit n is 1 while context n holds a committed set that no frame has taken. To
change buffers from one frame to the next on context n, software commits a set
for every frame, the same one again if nothing changes. Once the current frame
shows open in PORT_STATE_q, software waits until bit n reads 0, which then
means that this frame has taken its set, and commits the set for the next
frame. For context 9 the read packet for COMMIT_PENDING is the word
``0x0400_000F``, and the next set may be written once bit 9 of the data word
is 0. A frame that opens with no set pending takes whatever set is committed
before its frame start reaches the address unit, and nothing shows when that
happens. A context left at its reset values has sizes of zero, so a frame on it
writes nothing and is reported broken.

Completion
----------

A frame is complete when all its writes have been answered by the NoC.
The spine then adds one to the port's FRAMES_N register and puts the frame's
status (broken, write error, payload or header limit passed, channel) in
PORT_STATUS_N. Only a complete frame is known to be in memory. A frame that has
closed at the pixel port may still have writes outstanding.

To pair a status with its frame, software reads FRAMES_N, then PORT_STATUS_N,
then FRAMES_N again. When both counts agree, the status belongs to that frame.
For port 2 the read packets are the single words ``0x0400_0018`` (FRAMES_2) and
``0x0400_0019`` (PORT_STATUS_2), and each is answered by a status word and then
the value. PORT_STATUS_N holds the last complete frame only, so if FRAMES_N has
moved by more than one since the last poll, the status of the frames in between
is not kept. The partition counters (LINES_DROPPED, ROWS_SKIPPED, FRAMES_BROKEN,
FRAMES_DROPPED) and TILES_DROPPED_N explain a broken frame.

Scan test
---------

The block has 44 scan chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, and
each chain is clocked by one clock only.

=============  ==================================  ======  ===================
scan ports     clock                               chains  flops a chain
=============  ==================================  ======  ===================
0 to 3         ``clk``                             4       8,053 (port 3: 8,052)
4 to 11        ``pix0_clk`` to ``pix7_clk``, one   8       642
               each in order
12 to 43       ``clk``, partition copy k on ports  32      2,353 (every eighth:
               12 + 8k to 19 + 8k                          2,350)
=============  ==================================  ======  ===================

That is 107,495 flops on ``clk`` and 642 in each pixel domain, 112,631 in all.
The scan flops have only an inverted output, so every chain inverts at each
flop. The 34 flops of the reset synchronizers are on no chain, and no chain
starts or ends on a synchronizer's first stage or, at the top's own scan
ports, on a spine register next to the partition pins, whose clock the
top's flow moves up the tree on purpose.

For shift, ``scan_en`` and ``test_mode`` are high, ``rst_n`` and every
``pixN_rst_n`` are held high, and all nine clocks run together at 100 MHz.
With ``test_mode`` high the raw reset pins reach the registers, so a reset
pulse would clear the chains. The longest chain has 8,053 flops, so a load or
unload takes 8,053 shift cycles (80.5 us).

For capture, ``scan_en`` is low and ``test_mode`` stays high. In each capture
cycle the tester pulses exactly one of the nine clocks and holds the others
low, and pulses of different clocks are at least 10 ns apart. The block's
timing has no hold check on the paths between the pixel domains and the core
in either mode, and it relies on this. Two clocks pulsed in the same cycle can
capture wrong values on those paths. The pattern generator must use the same
order of pulses as the tester, since a flop at a crossing captures what an
earlier pulse left. No test patterns have been generated.

The scan simulation (``make scan-sim``) shifts two pseudo-random patterns
through every chain of the routed netlists, pulses ``clk`` first and then
``pix0_clk`` to ``pix7_clk`` 10 ns apart, and compares every captured bit
with what the pre-scan netlist captures from the same loaded state. It has no
delays, so the timing of capture rests on the ``shift`` constraints.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``, one
folder a level, from the routed build. It reruns no flow stage, and each
folder has a README that says what each file is.

=============  ==========================================  =====================================
view           files                                       notes
=============  ==========================================  =====================================
GDS            ``twe_top/twe_top.gds``,                    the top's holds the partition four
               ``twe_partition/twe_partition.gds``         times
LEF            ``twe_top/twe_top.lef``,                    the top as the hard macro the chip
               ``twe_partition/twe_partition.lef``         places; the partition with
                                                           ``SYMMETRY X Y``
Liberty        ``LEVEL/LEVEL_SS.lib``, ``LEVEL_FF.lib``    one session a corner, from the SDC
                                                           without the clock port's driving
                                                           cell
netlist        ``LEVEL/LEVEL.v``                           after routing and fill
SPEF           ``LEVEL/LEVEL.spef``                        the one extraction a level, after
                                                           fill; it serves SS and FF
SDC            ``LEVEL/LEVEL_func.sdc``,                   as the timer holds them on the
               ``LEVEL/LEVEL_shift.sdc``                   routed layout
budgets        ``budgets/u_partitionN.sdc``,               what the spine gives each partition
               ``budgets/check.txt``                       copy, and the check against the
                                                           partition's sign-off budgets
flat timing    ``twe_top/flat_timing/``                    func and shift at SS and FF
=============  ==========================================  =====================================

The top's timing models leave out the exceptions given with ``-to`` or
``-through`` (the bounds on the pixel FIFO crossings and the resets), so they
can be tighter than the layout on those paths.

The Liberty views of both levels and the flat timing are estimates, because
they come from timing that reads a typical-only SRAM view scaled by 10% at SS
and FF (plan, section Clocks, modes and resets). In the partition's sign-off of
R22 (run S24), the worst path that ends at an SRAM pin has +52.3 ps of setup
at SS and +16.7 ps of hold at FF, and the worst path from an SRAM output that
its per-endpoint table lists has +62.3 ps and +176.1 ps.

Partition budgets
-----------------

``flow/top/budgets.tcl`` reads the routed top at each mode and corner and
writes, for each partition copy, the delays that the spine puts on its pins,
counted from the clock edge at the copy's ``clk`` pin, and the spine's clock
latency to that pin. ``checks/budget_check.py`` moves each delay to the
reference that the partition is signed off against (the partition's mean
clock arrival, with its 5% derates) and compares it with the partition's
budgets. It takes no credit for the clock path that the spine and the copy
share.

=================  ===========  ==================  ==================
instance           orientation  latency at SS (ps)  latency at FF (ps)
=================  ===========  ==================  ==================
``u_partition0``   R0           167.5 to 191.1      107.3 to 122.1
``u_partition1``   R0           158.0 to 180.6      98.3 to 112.2
``u_partition2``   MY           167.5 to 191.1      107.3 to 122.1
``u_partition3``   MY           157.7 to 180.2      98.0 to 111.9
=================  ===========  ==================  ==================

The latencies are those of R22 (run O5). Its clock trees are built from BUFx8
up, and they are about 30 ps shorter than R21's. The partition's own insertion from its ``clk`` pin is 282.0 ps (mean) to
329.6 ps (latest) at SS and 170.6 to 202.3 ps at FF.

The partition's budgets are 330 ps each way in ``func`` and 2.0 ns in
``shift``, minimum 0, with these groups split otherwise
(``constraints/twe_partition_budgets.sdc``, the same as the ``[[timing.port]]``
entries of the partition's sign-off configuration; ps, max and min):

==================================  ======  =========  =========
group                               mode    input      output
==================================  ======  =========  =========
``in0_*``, ``in1_*``                func    335, 0     -
``tile_credit``, ``beat_credit``    func    360, 0     -
``reg_*``                           func    330, -15   400, 0
``scan_in*``                        func    345, 0     -
``tile_*``                          func    -          430, 0
``beat_*``                          func    -          400, -25
``scan_out*``                       func    -          395, 0
``scan_in*``, ``scan_en``           shift   4000, 0    -
``scan_out*``                       shift   -          3000, 0
``beat_*``                          shift   -          2000, -25
==================================  ======  =========  =========

The scan pins need more than 2.0 ns in ``shift`` because the top gives its
own scan ports 2.0 ns outside, and the spine's path on to a partition adds to
that. The partition's routed layout meets the split: its sign-off timing reads
+5.3 ps of setup at SS on a pixel input and +3.9 ps of hold in ``shift`` at
FF (the sign-off's timing checks alone on R13, runs E12 to E16; the whole runs are S19 and S20).
Both are estimates, because the partition's timing reads a typical-only SRAM
view scaled by 10% (section Hand-off views).

The routed spine of R22 keeps every budget of every copy at SS and FF in
both modes, in both orientations: the hand-off budget check passes with a
worst margin of +21.8 ps (``u_partition1/in0_data[47]``, input maximum at SS;
run O5, in the clean ``make signoff`` at commit b5fd34d). R19 did not: against
the split it missed 248 pins (worst -68.8 ps on ``u_partition1/in1_data[61]``),
the pixel inputs of the north copies on their maximum and the ``beat_``
outputs of every copy on their minimum, because the spine's pixel pin words of
the north copies were clocked about 95 ps after the partition's reference and
322 ps of weak drive and wire away from the pins, and the ``beat_`` capture
registers after that reference (runs E12 to E16).

On the global routes each spine register group next to the partition pins whose pins miss their window (by the check's
own reckoning) moves its clock gate up the tree, on a buffer of its own, by
what it needs and at most 100 ps; the hold of the paths that the moved groups
launch is mended at once; and the stages on the routes repair against a
budget model of the partition, a copy of its views whose boundary arcs say
what the budgets promise (``flow/top/groute_clock.tcl``,
``flow/top/budget_model.py``, ``PARTITION_MODEL=routing``). The cost is skew on purpose: the chip's skew across
levels is 90.5 ps at SS against the limit of 120 ps in R22 (O5; 73.8 ps in
R19, which had no moves), and hold buffers are 5.15% of the top's cell area.
Runs E17 to E22 are the ways that did not serve (runs, E17 to E23).

The README's table of targets against measured results states how far the
design is signed off.

Known weaknesses
----------------

They were found by the checks or by reasoning, and the figures name their
runs. The partition's slacks and every flat figure in this list rest on a
typical-only SRAM view scaled by 10%, so they are estimates (section Hand-off
views).

* ``pixN_rst_n`` keeps the pixel port budget of 445 ps, counted from the mean
  pixel clock arrival, and its crossing into the core domain has one core
  period from the same reference. That leaves +19.4 ps in the sign-off of R22
  (S25) and +20.0 ps in its flat timing (O5), with pixel trees of 165 to
  220 ps of insertion. The first layout of the current RTL (run N1) made them
  up to 257 ps deep and missed by 25 ps; the tree's buffer list, BUFx8 and
  up, keeps them short.
* The top's margins are thin: setup +5.0 ps at SS (a writer's receive FIFO
  into its AXI manager's write data) and hold +6.9 ps at FF (``cmd_data[10]``
  into the command word) in S25, +8.0 and +6.8 ps in the flat timing (O5). The
  routed-layout fix stage strengthens weak buffers on the north-edge port
  paths by rule (2,535 cells in R22) and moves hold buffers to SLVT, so any
  change of the spine's placement has to run it again, and a new placement can
  lose the port paths (runs E12 to E16, N1 and E26).
* The spine's static IR drop, 1.96% (S25), is close to its 2% share.
* The chain-end step picks the nearest flop of a chain as its new end without
  looking at its clock arrival; in R22 it moved three ends, and the worst clk
  port register is 20.4 ps from the mean at FF against 34.48 ps (S25).
* R22's skew on purpose at the partition pins takes the chip's skew across
  levels to 90.5 ps at SS against 120 ps (O5; R19 73.8 ps), and the top's
  hold buffers to 5.15% of its cell area against 7%.
* The partition's hold in ``shift`` is +3.9 ps at FF in S13, S17, S19 and
  S24, inside the 4 to 6 ps by which flat hold inside a block can read worse.
  With the budgets split by group its setup is +5.3 ps at SS (S19, S24). The
  flat timing of the whole chip in ``shift`` finds no hold path under +6.8 ps.
* Five mutants survive that no input allowed by the interface specification
  tells from the design at the chip's ports: partition 26 and 92, top 2, 23
  and 90 (S24, S25). The review table gives the argument for each (case C6
  and the section on mutants). Top mutant 23 is caught by the FIFO bench
  (``make bench-fifo``), and partition mutant 8 by the partition testbench
  (run M1).
* COMMIT_PENDING shows that a frame has taken its set only when a set was
  pending as the frame opened, so software must commit once for every frame
  (section Programming a context).
* Equivalence at the top runs with the control rule off, so glitches and clock
  crossings are not proved there. Scan and ``test_mode`` are held off on both
  levels.
* The flow's reports read each level's extraction for both corners from one
  SPEF in one session. The sign-off and flat figures are the ones that count.

Attock-TWE plan
===============

Attock-TWE is the write engine behind the eight camera ports of an automotive
vision SoC. It takes the pixel stream of each port, compresses each frame
losslessly in tiles of 16 x 4 pixels, and writes the compressed payload and one
32-bit header entry a tile to memory through two AXI4 write managers. It is
built in ASAP7 at 1.45 GHz, about 372,000 placed cells and 80 SRAM macros, in two
levels: the spine (``twe_top``) and four placed copies of one hardened
partition (``twe_partition``). What is seen at the ports and registers is given
in the interface specification and is not repeated here.

Levels and data flow
--------------------

The spine holds the units that serve several partitions or face the chip. Each
partition owns two pixel ports, their strip buffer, the encoder and the payload
queue, so all 80 macros sit in the partitions, 20 in each.

.. table:: Spine (``twe_top``)

   ==========================  ================================================
   unit                        job
   ==========================  ================================================
   pixel FIFOs (eight)         cross each pixel port into ``clk``, eight deep
   reset and test control      synchronizers, test bypass, partition resets
   receive FIFOs (four)        hold a partition's beats and descriptors
   address units (four)        payload address, header entry, limit checks
   header collectors (eight)   eight header entries of a port into one beat
   AXI managers (two)          0 for partitions 0 and 1, 1 for 2 and 3
   command unit                packets, spine registers, ``reg_`` access
   ==========================  ================================================

.. table:: Partition (``twe_partition``)

   ==========================  ================================================
   unit                        job
   ==========================  ================================================
   line writers (two)          two beats into a 128-bit word of the filling half
   strip buffer                sixteen ``fakeram_256x128`` banks, eight a port
   tile reader and staging     two 512-bit reads a tile, two tiles held
   encoder lanes               ``LANES`` lanes, one 4 x 4 block in 16 cycles
   packer                      four coded blocks into 256-bit beats
   payload queue               four ``fakeregfile_64x64`` side by side, 64 beats
   tile queue, event stores    descriptors and frame events, in order
   partition registers         per-port counters and state on ``reg_``
   ==========================  ================================================

As an example, follow a beat on pixel port 5. It is written into pixel FIFO 5
at the south end of the spine and read out on ``clk`` in the next cycles that
the FIFO shows data. Port 5 is port 1 of partition 2, so the spine registers
the beat and sends it on ``in1_`` of partition 2. The line writer collects two
beats into one bank word and writes it to the bank that holds this line in the
filling half. When the fourth line of the tile row is in, the half is complete,
and the tile reader reads it tile by tile into staging. The lanes code the four
blocks of each tile, the packer turns them into 0 to 4 beats in the payload
queue, and the tile's descriptor follows on the tile queue. The beats and the
descriptor cross to the spine on ``beat_`` and ``tile_`` into receive FIFO 2.
Address unit 2 gives the tile its payload address and passes its header entry
to header collector 5, and manager 1 writes both with AXI ID 5.

There is no back-pressure toward the pixel ports. The core clock drains a FIFO
1.61 times faster than a port fills it (1.45 GHz against 900 MHz), and eight
entries cover the pointer synchronizers in both directions. The partition takes
all beats, and drops and counts the lines that it cannot use.

A bank holds one line of up to 2,048 pixels (256 words of eight pixels). Port q
of a partition owns banks 8q to 8q + 7, and half h of that port is banks
8q + 4h to 8q + 4h + 3, with line i of the tile row in bank 8q + 4h + i. Writes
go to the filling half and reads to the draining half. These are always
different macros, so the single-ported banks never see a read and a write in
one cycle. A half is released only when its last read has returned.

One read of the same word in the four banks of a half gives 512 bits, which is
eight columns of four lines or two 4 x 4 blocks, so a tile takes two reads. A
lane predicts each pixel four ways, keeps the largest residual width of each
predictor, and after the sixteenth pixel emits the residuals of the predictor
with the smallest width. The lanes have a fixed latency, so blocks leave them
in dispatch order. A coded block is 16 times its width in bits, so the packer
keeps its place in a beat as a four-bit count of 16-bit steps and adds the
block's width to it in one cycle. The reference model decodes each tile that
it encodes, which shows that the format (interface specification, section Tile
format) is lossless.

After the last beat of a tile is in the payload queue, its descriptor goes to
the tile queue. Each port also has an ordered event store for frame start,
skipped rows and frame end, and the tile queue sends these in order with the
tiles. A frame therefore always closes at the spine, even when its last tile
row or its frame end line was dropped.

In the spine, an address unit holds one working copy of a context for each of
its two ports, because a port carries one frame at a time. The copy is taken at
frame start and also holds the payload pointer and tile index. The tile's
address is the pointer, which then advances by 32 bytes a beat. The header
entry goes to the port's header collector, which writes a full beat of eight
entries, and at frame end a partial beat with strobes on the entries written. A
manager sends a tile's beats from the receive FIFO in descriptor order, splits
a burst that would cross a 4 KB boundary, and keeps only a count of outstanding
writes, because a write is never retried.

Clocks, modes and resets
------------------------

=============================  ====================  ==========================
clock                          period in ``func``    domain
=============================  ====================  ==========================
``clk``                        689.6 ps (1.45 GHz)   partitions, most of spine
``pix0_clk`` to ``pix7_clk``   1,111 ps (900 MHz)    write side of pixel FIFO N
=============================  ====================  ==========================

The pixel clocks are asynchronous to each other and to ``clk``, and each may
run slower, down to 100 MHz; the constraints time the fastest. In the ``func``
mode the clocks run as above with ``scan_en`` and ``test_mode`` low. In the
``shift`` mode all clocks run at 10 ns (100 MHz) with both high. Both modes
are timed at SS (0.63 V, 100 C) and FF, with 20 ps of setup and 8 ps of hold
uncertainty. The AXI and command ports have 310 ps of external delay each way,
the pixel ports 445 ps in, and the scan ports 2.0 ns in shift. These budgets
count from the mean clock arrival at the spine's port registers.

The kit's Liberty views of ``fakeram_256x128`` and ``fakeregfile_64x64`` hold
one operating condition, typical (0.7 V, 25 C). The flow and sign-off read that
one view at SS and at FF, and the partition's constraints derate the SRAM cells
by 10% either way, against 5% for the other cells. Every SRAM arc in the
partition's timing at SS and FF, in the partition's timing views that the top
and the hand-off use, and in the flat timing is therefore the typical table
scaled by 10%. The partition's setup at SS and hold at FF, the timing views of
both levels and the flat timing are estimates for this reason.

``rst_n`` resets the core and ``pixN_rst_n`` resets pixel domain N. Each is
asserted asynchronously and released through a two-flop synchronizer in the
spine. Behind the synchronizers all flops use a synchronous reset, because
ASAP7 scan flops have no reset pin. Only the synchronizer flops keep an
asynchronous reset, and they are on no scan chain. With ``test_mode`` high the
raw pin replaces the synchronized reset. The partition gets the core reset from
a spine flop as a synchronous input, so it has no asynchronous input.

A pixel FIFO is reset only as a whole. Its reset is asserted while either
``pixN_rst_n`` or the core reset is low, into both of its domains at once (the
FIFOs take the core reset from a registered copy of the synchronized
``rst_n``, so that ``rst_n`` itself stays at the north end), and
released through a synchronizer in each, so both Gray pointers are held before
either can move. After the release the write side takes beats again only when
the read side has acknowledged that it is out of reset too. The spine then
raises ``inQ_abort`` to the partition, which closes the open frame of that port
as broken and ignores its lines until the next frame start. A pixel reset alone
therefore empties one FIFO and breaks one frame. Without the abort, a reset in
the blanking between two lines would join the lines around it into one frame
that closes as good.

What each reset clears, its minimum length (which includes the acknowledge and
the abort), and when each port is ready again are given in the interface
specification, section Clocks and resets. The testbench holds each reset at
that length.

Rates and sizes
---------------

Pixel rates
~~~~~~~~~~~

A port at full rate delivers four pixels at 900 MHz, 3.6 Gpixel/s, which is
3.6 / 1.45 = 2.48 pixels a core cycle. A partition then receives 4.97 pixels a
cycle and the engine 19.86. A tile row of 2,048-pixel lines fills in 2,048
pixel cycles, or 3,300 core cycles.

Lanes and throughput
~~~~~~~~~~~~~~~~~~~~

Each lane codes one pixel a cycle, so ``LANES`` lanes drain ``LANES`` pixels a
cycle from a ready tile row, and a partition must drain both ports' tile rows
(16,384 pixels) while the next ones fill.

=========  ===================  ================  ===========================
``LANES``  cycles to drain      margin on 3,300   engine peak (pixels/cycle)
=========  ===================  ================  ===========================
8          16,384 / 8 = 2,048   38%               32
6          16,384 / 6 = 2,731   17%               24
5          16,384 / 5 = 3,277   under 1%          20
4          16,384 / 4 = 4,096   none              16
=========  ===================  ================  ===========================

The throughput goal is at least 18.0 pixels a cycle with every port at full
rate, measured by the testbench's workload run as ``FIGURE pixels_per_cycle``
(the pixels whose tiles were written, per core cycle, between the first and the
last header write). It holds for six lanes or more. Five lanes leave no margin
for the gaps between tile rows, and four lanes need the line time stretched by
4,096 / 3,300 = 1.24, which is about 20% line blanking.

Full rate holds for lines of 32 pixels or more. With shorter lines, or when a
port changes to shorter lines without blanking, tile rows can be skipped for a
full strip, until the longer rows ahead of them have drained.

``LANES`` sets the size of a partition. It is planned at 8 and accepted from 4
to 8, and the RTL supports all values in that range. The estimate is 66,000
cells a partition, of which each lane is about 6,000, and 28,000 in the spine
plus its receive FIFOs. ``LANES`` is set to the value whose cell count in the
first synthesis run comes nearest 66,000 cells a partition, and that run is
recorded in runs/. If it comes out below six, the goal and the blanking rule
are restated here.

Size of the spine
~~~~~~~~~~~~~~~~~

The spine came out far above its estimate of 28,000 cells. The frozen RTL
synthesizes to 74,872 cells in the spine (the build of run R19), and the routed
layout R19 has 98,828. With 68,300 cells in each routed partition the chip holds
about 372,000 cells as placed, against the 290,000 first planned. The design
was neither padded nor cut to come nearer the estimate. The table gives the
cells of each unit (the instance subtrees of ``twe_top`` outside
``u_partition0`` to ``u_partition3``) at both stages.

===============================  ======  ======  ======  ======  ======  ======  ======
stage                            synthesis               after routing
-------------------------------  ----------------------  ------------------------------
unit                              flops   logic   total   flops   logic   added   total
===============================  ======  ======  ======  ======  ======  ======  ======
pixel FIFOs                       5,856   4,130   9,986   5,856   4,130   1,809  11,795
boundary register stages          3,096   3,040   6,136   3,096   3,040   5,796  11,932
receive FIFOs                    17,740   9,563  27,303  17,740   9,496   4,853  32,089
contexts                          3,744      32   3,776   3,744      32     514   4,290
address units                     1,468   7,985   9,453   1,468   7,850   1,060  10,378
header collectors                 2,088     379   2,467   2,088     322   1,104   3,514
AXI managers                      1,536   5,458   6,994   1,536   5,129   3,158   9,823
frame trackers                    1,424   5,106   6,530   1,424   5,055     322   6,801
command unit                        389   1,326   1,715     389   1,305     685   2,379
reset control                        15      60      75      15      56     132     203
top-level glue and shared logic       0     437     437       0     324   1,329   1,653
clock trees                           0       0       0       0       0   3,971   3,971
spine in all                     37,356  37,516  74,872  37,356  36,739  24,733  98,828
===============================  ======  ======  ======  ======  ======  ======  ======

Flops are the same 37,356 at both stages, because the scan swap keeps their
names. Logic includes the 304 clock gates. After routing, the logic column
holds the synthesized cells that the layout kept, and the added column the
cells that it put in. The clock tree buffers have a row of their own, since
each tree serves many units.

The receive FIFOs alone have 27,303 synthesized cells, nearly the whole
estimate. Their beat stores hold 16,384 flops, and reading the head beat out of
them takes a 16-way AND-OR of 256 bits in each FIFO.

The names of synthesized logic carry no hierarchy, and neither do the buffers
that the layout adds, so every such cell is placed by its connections. We
follow a cell's fan-in and fan-out through other logic to the flops and clock
gates at the ends, whose names do carry the hierarchy. The cell counts with the
one unit that it both reads from and feeds, else with the one unit that it
reads from, else with the one that it feeds. A hold buffer therefore counts
with the unit that launches its path, unless the path starts at a port or a
partition pin. The order of the rules matters most for the receive FIFOs' read
multiplexers, which feed the managers' write data registers. They count with
the receive FIFOs, where the RTL has them. What
remains serves several units and forms the row of top-level glue: the gating
of the handshake outputs by the core reset, the buffers from the partitions'
scan outputs to the scan ports, and after routing the ``scan_en`` buffer
tree.

The layout added 24,733 cells to the spine and removed 777 of the synthesized
ones. Of its 10,709 hold buffers, 4,207 count with the boundary register
stages and 2,764 with the receive FIFOs.

=========================  ======
change by the layout        cells
=========================  ======
hold buffers               10,709
repair buffers              7,356
port buffers                1,411
clock tree buffers          3,971
restructured logic          1,195
tie cells                      91
synthesized cells removed    -777
=========================  ======

The table was generated by ``doc/spine_size.py`` (``make spine-size``) from
the synthesized and routed netlists of the top, with the LEF views of the cells
for the pin directions. The script checks that its totals equal the synthesis
report and the routed DEF's cells (fill, taps and partitions left out).

Three quarters of the spine's flops are storage. Each receive FIFO holds 16
beats of 256 bits and 7 descriptors of 37 bits behind its head register
(17,420 flops in all four), each pixel FIFO 8 entries of 70 bits (4,480 in all
eight), each address unit 8 contexts of 117 bits (3,744) and each header
collector 8 entries of 32 bits (2,048). They stay in flops rather than SRAM
macros for three reasons that the design shows:

* Every store is shallower than the smallest macro. The payload queue's
  ``fakeregfile_64x64`` has 64 words and the smallest memory of the kit has 32,
  while the spine's stores have 8 or 16 entries. A receive FIFO in
  ``fakeregfile_64x64`` macros would take four of them side by side, each a
  quarter used.
* The reads need ports that a macro does not have. A manager loads the head
  beat of a receive FIFO into its write data registers in the cycle that it
  selects it, read from the flops through a one-hot AND-OR, and the pop that
  comes late from ``wready`` only moves a pointer. The address unit reads the
  head descriptor straight from a flop, and a header collector sends all eight
  entries at once as one beat. A macro gives one word, one read clock edge
  after its address.
* A pixel FIFO is written on its pixel clock and read on ``clk``. Its entries
  are read without a synchronizer, since each was written at least two core
  cycles before its Gray pointer arrived, and the constraints bound that
  register-to-register path to one core period.

The storage flops are scan flops like every other flop of the spine, so the
scan chains cover them.

Strip buffer
~~~~~~~~~~~~

Each port has eight lines of 2,048 pixels, split into two halves of one tile
row each, so one half fills while the other drains. With eight lanes both
ports' rows drain in 2,048 cycles, well inside the 3,300 cycles that the next
row takes to fill. A line writer writes one word in two pixel cycles, 0.31
words a core cycle. The reads take two cycles a tile, one tile every eight
cycles with eight lanes, so the banks are read a quarter of the time.

Payload queue
~~~~~~~~~~~~~

Raw data is the worst case at the output. A partition then writes 16 bits a
pixel, 4.97 x 16 = 80 bits a cycle sustained and 8 x 16 = 128 bits (half a
beat) a cycle while it drains. A manager carries two partitions, so the
sustained worst case takes 160 / 256 = 62% of its W channel. The payload queue
holds 64 beats, which is 16 raw tiles of four beats, or 128 cycles of draining
at half a beat a cycle. That covers the six-cycle address round trip many times
over and absorbs bursts of back-pressure from the memory side.

Receive FIFOs and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_`` and ``beat_`` are registered on both sides of the boundary, so a
ready signal would come back too late. They use credits instead. The loop for a
south partition is nine cycles: the partition output flop, the spine boundary
flop, one pipeline stage, the FIFO write, the FIFO read, the credit flop, the
pipeline stage back, the partition input flop and the credit counter. A north
partition has no pipeline stages and a seven-cycle loop.

At the peak of half a beat a cycle the loop holds 4.5 beats. The four beats of
a raw tile also wait in the FIFO until their descriptor has passed the address
unit, which brings the need to about 9 beats. We give each partition 16 beats
of credit, which also lets the payload queue drain a backlog at one beat a
cycle. Descriptors come at most once every eight cycles for tiles, plus the
frame events, so 8 descriptor credits cover the loop at nearly one descriptor a
cycle. An RTL assertion checks that no receive FIFO overflows.

Address round trip
~~~~~~~~~~~~~~~~~~

From a valid descriptor at the partition pins to the AW request for that tile's
payload takes at most six core cycles when nothing else competes. The address
units sit at the north end beside the managers, so a south partition's
descriptor crosses one pipeline stage and no more.

=====  ==========================================================
cycle  stage
=====  ==========================================================
0      partition output flop drives ``tile_valid``
1      spine boundary flop
2      pipeline stage (south partitions only)
3      receive FIFO, descriptor at its head
4      address computation: pointer, limits, header index
5      AW register, ``awvalid`` at the manager
6      spare
=====  ==========================================================

An RTL assertion in the spine checks the six-cycle bound, and the workload run
exercises it from all four partitions.

Outstanding writes
~~~~~~~~~~~~~~~~~~

At full rate a partition completes 4.97 / 64 = 0.078 tiles a cycle. A manager
then issues 2 x 0.078 = 0.155 payload writes and 0.155 / 8 = 0.019 header
writes a cycle, about 0.17 writes a cycle. A limit of 64 outstanding writes
covers a response latency of 64 / 0.17, about 370 cycles (255 ns). The
testbench's memory model answers with up to 200 cycles of latency.

Limits, resets and completion
-----------------------------

Each of the 32 contexts has a payload size in bytes and a header size in
entries. The address unit checks the payload end before every tile and the
header index before every entry, entries of skipped rows included, because
zero-beat tiles and missing tiles use header space only. Past either limit
nothing more of the frame is written, every tile not written is counted, and
the frame closes as broken. Without the header check, a 1,920 x 1,080 context
(32,400 tiles, a raw-size payload buffer and 129,600 bytes of header) fed 2,160
lines that compress to two beats a tile would stay inside its payload buffer
and write past its header buffer. The rules are in the interface specification,
section Address contexts and limits.

The six stage registers of a context become active as one set with a COMMIT
write, and a frame uses only the copy that it took at frame start. A frame
therefore never sees bases from two sets, nor a 40-bit address of which only
one half was written. The frame start reaches the address unit only after the
tiles ahead of it have left the lanes, so the address unit keeps a pending bit
for each context, set by a COMMIT and cleared when a frame takes the set, and
software reads the bits (COMMIT_PENDING) before it commits the next set.

A core reset empties the AXI managers, including their count of outstanding
writes. The memory side of both AXI ports must therefore be reset with
``rst_n``, discarding any open burst and any response still owed (interface
specification, section Clocks and resets).

During a long stall of the memory side, the payload queue and both strip halves
fill and the arriving lines are dropped. The event store of each port merges
consecutive skipped rows into one event with a count, always keeps room for the
open frame's frame end, and refuses a whole new frame when it is short of room,
counting it in FRAMES_DROPPED (interface specification, section Lines and
frames).

Each port writes with one AXI ID of its own, and the memory side answers one ID
in order. The spine counts each port's writes issued and answered. When a frame
closes, its last write is marked, and when that write is answered, the frame is
complete, FRAMES_N goes up and PORT_STATUS_N takes the frame's broken, error
and limit flags. Frames of one port therefore complete in order (interface
specification, section AXI writes).

Floorplan
---------

Partition
~~~~~~~~~

===============================  ============================================
item                             area
===============================  ============================================
strip banks                      16 x (16.72 x 84 um) = 22,470 um2
payload queue                    4 x (8.36 x 28 um) = 940 um2
cells after tree, scan, repair   about 11,000 um2
total                            about 34,400 um2
core at 66% utilization          34,400 / 0.66 = about 52,000 um2
outline at about 1.5 to 1        about 280 x 187 um
===============================  ============================================

The outline is fixed at RTL freeze from the measured cell area at 66%. At the
freeze the synthesized partition has 57,631 cells in 9,376 um2, and scan adds
1,372 um2. With 15% for the tree, hold and repair that is 12,360 um2 of placed
cells, and with the macros' 23,408 um2 the core at 66% is 54,194 um2, which at
1.5 to 1 gives the frozen outline of 285.120 x 190.080 um. The routed partition
(run R13) uses 65.1% of it. Each
port's eight banks stand in one row on a core edge, port 0 along the south
edge and port 1 along the north edge, starting at the west (outer) edge. The
bank pins are all on one 84 um side, on M4. The banks therefore go in facing
pairs (MY beside R0) that share one 14 um pin channel, and neighbouring pairs
abut on their pinless sides. A row is 4 x (2 x 16.72 + 14) = 190 um long, and
the two rows take 168 um of the 187 um height. The banks block M1 to M4 only,
so signals leave the pin channels on M5 and M6 over them.

The logic takes the east 90 um, next to the spine, and the band between the
rows. The line writers are placed near the input pins at the south-east,
staging and the lanes in the middle of the east region, and the packer next to
the output pins at the north-east. The four payload queue macros stand two by
two at the north-east. A macro lies on the core edge or at least 14 um from
other macros, so that the rows beside it get tap cells. The first placement
confirms this arrangement before the outline is frozen.

All partition pins are on the east edge in the partition's frame, which
faces the spine. The ``in0_`` and ``in1_`` inputs are at the south end of that
edge, ``tile_`` and ``beat_`` at the north end, and ``clk`` in the middle. The
partition routes on M1 to M6 and has its supply pins on M6.

Top level
~~~~~~~~~

The spine runs north to south in the middle of the die. Partition 0
(south-west) and partition 1 (north-west) are placed R0. Partition 2
(south-east) and partition 3 (north-east) are placed MY, so that their pin edge
also faces the spine with the same pin order. The two partitions on one side
are 4 um apart, within the 8 um channel limit. The one partition netlist must
time in both orientations.

Data flows from south to north. The pixel FIFOs are placed at the south end of
the spine next to their pins, and the receive FIFOs, address units, AXI
managers and command unit at the north end. Long spine buses get one register
stage for about 150 um of length, placed by region.

The spine width comes from the buses that pass the middle of the die. There the
south partitions' ``beat_`` and ``tile_`` outputs (2 x 295 bits) go north, the
north partitions' four pixel inputs (4 x 72 bits) come up from the FIFOs, and
the south partitions' ``reg_`` buses (2 x 75) run both ways. With credits,
resets and scan chains this is about 1,100 vertical tracks. The long buses use
M5 and M7, which give 20.8 + 15.6 = 36 tracks a um, and we count on half of
them, the rest going to power straps, register stages and local routing. That
needs 1,100 / 18 = 61 um, so the spine is 60 to 80 um wide, and we plan 70 um.

The die is then about 2 x 280 + 70 = 630 um wide and 2 x 187 + 4 = 378 um plus
a small edge margin, about 382 um, high. Pixel pins are on the south edge of
the spine, ports 0 to 3 in its west half and 4 to 7 in its east half. AXI
manager 0 is on the west half of the north edge, manager 1 on the east half,
and the command and response streams with ``clk`` between them. Each pixel
port's clock and reset are placed with its data pins, and ``rst_n`` with
``clk`` among the command pins, since it drops the handshake outputs on that
edge at once. The test pins stand between the pixel ports. The spine routes signals on M1 to M7. M8 and M9 carry
only the power mesh, which reaches the partitions' M6 pins through M7 straps.

Static IR drop is limited to 3% a rail. The drops of the two levels add, so the
spine takes 2% and the partition 1%. The grid is sized with 4 mW for each strip
bank and 1.5 mW for each payload queue macro, 70 mW of macros a partition.

Clock tree
----------

``clk`` enters at the middle of the spine's north edge. A trunk runs down the
spine to the die centre and branches to the four partition clock pins and the
spine's own subtrees. Insertion from the ``clk`` pin to any clock pin is at
most 645 ps. Skew is at most 60 ps inside a partition and 120 ps across the
levels.

Inside a partition the tree has three sink groups: the flops, the 16 bank clock
pins and the 8 clock pins of the payload queue macros. Each payload queue macro
has a read and a write clock pin, so a partition has 24 macro clock pins, not
20. The two macro groups are built apart from the flop tree and then balanced
to it. The partition's measured insertion at each corner goes into its timing
views, and the spine's tree delays the spine flops to match. The spine's port
registers stay on the balanced tree, because sign-off holds them within 30 ps
of the mean clock arrival from which the port budgets are counted.

Hold on the short spine-to-partition paths is the main known risk. Each
crossing is one flop to one flop, both placed near the pin, and hold is fixed
at the spine level. There the partition's input hold constraint is a fixed
number from its view, while the flat run derates the partition's capture clock
path by 5%. The spine therefore keeps a hold margin on partition inputs of 5%
of the partition's measured insertion plus 5 ps at each corner. With 300 ps of
insertion at SS that is 20 ps. The flat run with extracted parasitics decides.
The partition's views and the flat run both come from timing that reads the
typical-only SRAM view scaled by 10%, so their figures are estimates (section
Clocks, modes and resets).

Strip bank to staging
---------------------

A staging path with no logic would need one flop for each staging bit in each
of the four halves, 4 x 2,048 = 8,192 flops or about 27% of the partition's
cell area. One 4:1 selection (which half) is therefore allowed before the
staging flops. The budget at SS is as follows.

=============================================  ========
item                                           ps
=============================================  ========
clock period                                   689.6
setup uncertainty                              -20
skew                                           -60
OCV                                            -25
bank clock to output (218 ps, +10% derate)     -240
4:1 selection                                  -50
staging flop setup                             -20
left for wire                                  about 270
=============================================  ========

That is enough for up to 230 um of buffered wire, so staging sits between the
two bank rows, next to the lanes. The bank figure comes from a typical-only
view with a 10% derate and is an estimate.

Test
----

Every functional flop is a scan flop, and each chain stays in one clock domain,
so no lockup latches are needed. A partition has 8 chains. The spine has 4
chains of ``clk`` flops and one for each pixel domain, and its 44 scan ports
also carry the 32 partition chains (interface specification, section Test
ports). Clock gates are ICG cells behind a wrapper with their test enable on
``scan_en``. The lanes, staging, packer and FIFO storage are gated.

``scan_en`` and ``test_mode`` are never registered on their way into a
partition, because a delayed ``scan_en`` would make the partition shift in the
capture cycle. They are timed as shift-mode paths, and ``scan_en`` gets a
buffer tree of its own.

Capture works one clock domain at a time. With ``scan_en`` low, the tester
pulses exactly one of the nine clocks in a capture cycle, and two capture
pulses of different domains are at least one tester period (10 ns) apart. A
path across a pixel FIFO crossing then launches and captures on different
pulses, so its hold is met by the procedure and its setup has a whole tester
period. This is why the constraints keep hold across the crossings false in
``shift`` as in ``func``. Pulsing two domains in the same capture cycle is not
allowed, because those paths have no hold check. Shift itself never crosses a
domain, since every chain stays in one. The pattern generator must model the
order of the pulses, because a flop at a crossing captures what the earlier
pulse left.

The scan simulation runs the routed netlists of both levels without delays.

=========  ==================================================================
check      what must hold
=========  ==================================================================
trace      every chain runs from its ``scan_in`` to its ``scan_out`` port in
           one clock domain, with the length of the stitching report
shift      two pseudo-random patterns pass every chain with the traced length
           and parity
capture    one pulse per domain, ``clk`` first and then ``pix0_clk`` to
           ``pix7_clk`` 10 ns apart; every chain captures, and the captured
           bits equal those of a run in which every scan flop sees
           ``scan_en`` directly
value      every captured bit equals what the pre-scan netlist captures from
           the same loaded state with the same pulses
=========  ==================================================================

The pre-scan netlist is the synthesized netlist of each level, which the
equivalence check ties to the RTL with ``scan_en`` low. Its flops are mapped
to the routed ones by name and chained in the same order and with the same
inversions, so one pattern loads the same state into both. The macros are on
no chain, so the simulation copies their contents across before capture. On
R19 every one of the 112,606 chain flops maps, and every captured bit matches
in four runs at each level (two start states, each with the real and with an
ideal ``scan_en``). Because the simulation has no delays, the timing of the
capture cycles rests on the ``shift`` constraints.

Memory models
-------------

The kit's Verilog models of both macros OR a write into the old word, and the
``fakeregfile_64x64`` model has single-port pins that match neither its LEF nor
its Liberty view. A bank rewritten every other tile row would then read back
the OR of two lines. The SRAM wrappers therefore use our own models, which
overwrite the word, start unknown and have the Liberty pins, and the sign-off
configuration names them for each macro.

Named risks
-----------

==========================================  ===================================
risk                                        how it is handled
==========================================  ===================================
hold on spine-to-partition paths            flop to flop at the boundary, real
                                            latencies in the views, spine-level
                                            hold margin, flat timing
512-bit read from four banks into staging   one 4:1 selection, staging between
                                            the bank rows, about 270 ps of wire
packer bit-offset update                    16-bit steps, four-bit offset add
tile length to payload address              address units beside the managers,
                                            six-cycle bound with an RTL
                                            assertion, 64-beat payload queue
==========================================  ===================================

The views and the flat timing in the first row come from timing that reads the
typical-only SRAM view scaled by 10%, so they are estimates (section Clocks,
modes and resets).

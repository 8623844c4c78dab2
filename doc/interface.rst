Attock-TWE interface
====================

Attock-TWE takes eight camera pixel streams, compresses every frame losslessly in
tiles of 16 x 4 pixels, and writes the compressed payload and one header entry a
tile to memory over two AXI4 write managers. Software sets it up with register
packets on a 32-bit command stream. This document gives what is seen at the ports
of ``twe_top`` and of the hardened partition ``twe_partition``, and the register
map. The block's internals are described in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - notes
   * - ``clk``
     - 689.6 ps (1.45 GHz)
     - ``rst_n``
     - core clock: partitions, address units, AXI, commands
   * - ``pix0_clk`` .. ``pix7_clk``
     - 1,111 to 10,000 ps (900 to 100 MHz)
     - ``pix0_rst_n`` .. ``pix7_rst_n``
     - one per pixel port, asynchronous to each other and to ``clk``

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. With ``test_mode`` high the raw pin is
used in place of the synchronized reset. Each pixel clock may have any period in
its range, and sign-off times the ports at 1,111 ps. ``pixN_clk`` may stop while
port N has no line open and both its resets are high.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - ready again
   * - ``rst_n``
     - 32 ``clk`` cycles, with ``clk`` and every ``pixN_clk`` running
     - all core state, every register (to the reset values below), all eight
       pixel FIFOs, both AXI managers with their outstanding writes
     - ``cmd_ready`` within 8 ``clk`` cycles of the release; each pixel port
       within 16 of its ``pixN_clk`` cycles
   * - ``pixN_rst_n``
     - 16 ``pixN_clk`` cycles and 16 ``clk`` cycles, whichever is longer
     - pixel FIFO N only; the frame open on port N is closed as broken
     - pixel port N within 16 ``pixN_clk`` cycles of the release

A pixel FIFO is reset as a whole. It is held in reset while either
``pixN_rst_n`` or ``rst_n`` is low, and the write side accepts beats again only
after the read side has left reset too. A beat that arrives while the port is in
reset is discarded and not counted. A beat in the window between the release
and the port being ready again may be taken or discarded, so a line that starts
in the window may be lost whole, and with ``frame_start`` its frame. The port
becomes ready whichever of its two sides leaves reset first. The partition
is told of every FIFO reset (``inQ_abort``), closes the port's open frame as
broken and ignores the port's lines until the next frame start.

While ``rst_n`` is low and until ``cmd_ready`` first rises, no command is
accepted, ``rsp_valid`` is low, ``axiM_awvalid`` and ``axiM_wvalid`` are low and
``axiM_bready`` is low. The memory side of both AXI ports must be reset with
``rst_n``: it discards any write burst that is open and any response that is
still owed. A write whose response has not arrived before ``rst_n`` falls is
lost, and software must treat the frames that were open as not written.

Pixel ports
-----------

.. list-table:: ``pixN_`` (N = 0 to 7), inputs, in the ``pixN_clk`` domain
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pixN_valid``
     - 1
     - a beat is present this cycle
   * - ``pixN_data``
     - 64
     - four 16-bit pixels; pixel k of the beat is bits ``16k+15 .. 16k``, and
       pixel 0 is the leftmost
   * - ``pixN_line_start``
     - 1
     - first beat of a line
   * - ``pixN_line_end``
     - 1
     - last beat of a line (a one-beat line has both markers)
   * - ``pixN_frame_start``
     - 1
     - first line of a frame; read only on a beat with ``line_start``
   * - ``pixN_frame_end``
     - 1
     - last line of a frame; read only on a beat with ``line_end``
   * - ``pixN_vc``
     - 2
     - virtual channel; read only on a beat with ``line_start``

There is no back-pressure. The port takes a beat in every cycle that
``pixN_valid`` is high and the port is out of reset. Markers and ``vc`` are
ignored on beats without ``valid``. A beat outside a line (after ``line_end``
and before the next ``line_start``) is ignored and not counted.

Lines and frames
~~~~~~~~~~~~~~~~

A frame starts with a line whose first beat has ``frame_start`` and ends with a
line whose last beat has ``frame_end``. The virtual channel of the frame-start
line is the frame's channel and selects its address context (port N, channel
``vc``). The frame's line length W is set by its first line. Lines are grouped
in fours into tile rows, and a tile row holds W/16 tiles of 16 x 4 pixels.

A line is *dropped* when one of the following holds. Its pixels are not encoded,
the port's LINES_DROPPED counter goes up by one, and its tile row is *skipped*.

* Its length is not a multiple of 16 pixels, or it is longer than 2,048 pixels
  (the line is cut at the 513th beat and the rest up to ``line_end`` ignored).
* It is not the frame's first line and its length differs from W.
* Its channel differs from the open frame's.
* It starts while no frame is open.
* It is the first line of a tile row, and either both halves of the port's
  strip buffer still hold tile rows that are not yet read or the port's event
  store has fewer than two free entries.
* A ``line_start`` arrives before its ``line_end``: the open line is dropped,
  and the new line starts normally.

When a line is dropped, the lines of its tile row that came before it are
discarded and those after it are dropped too, without counting them again.
Each skipped row counts once in ROWS_SKIPPED, and its tiles are reported as
missing (see the header entry), so later rows keep their tile indices.

If the first line of a frame breaks the length rules, W is unknown. The frame is
then closed as broken when that line ends (a line over 2,048 pixels at its
``line_end``), and the port ignores lines until the next ``frame_start``. That
line counts in LINES_DROPPED and the frame in FRAMES_BROKEN, and no row counts
in ROWS_SKIPPED.

Frame markers act even on a dropped line. A ``frame_start`` while a frame is
open first closes the open frame as broken (its partial tile row is skipped),
then opens the new frame on its own channel. A ``frame_end`` closes the frame.
If the frame's line count is not a multiple of four, the partial last tile row is
skipped. A frame is *broken* if any of its lines was dropped or any of its rows
skipped, if it was closed by a new ``frame_start`` or by a FIFO reset, or if the
spine found a limit passed (below). FRAMES_BROKEN counts the frames that the
partition closes as broken.

When a FIFO reset (``inQ_abort``) closes a frame, the open line counts in
LINES_DROPPED unless it was already dropped, and a tile row that has begun is
skipped. While the frame's first line is still open, W is unknown and no row is
skipped.

Each port has an ordered store of eight entries for its frame events. A stall of
the memory side fills the payload queue and both strip halves, and the lines
that keep arriving are dropped, so their rows are skipped. A skipped row takes
its entry when the row ends (its fourth line ends or its frame closes).
Consecutive skipped rows are merged into one event while that event waits in the
store and holds 1,021 rows or fewer, so an event holds at most 1,023 rows and a
longer run starts a new entry. A stall of any length therefore takes a bounded
number of entries, and room for the open frame's frame end is always kept. When
a skipped row can neither merge nor take an entry without using that room, the
frame is closed as broken there and the port ignores lines until the next
``frame_start``. That row still counts in ROWS_SKIPPED. A frame start that finds
fewer than three free entries is refused: that whole frame is dropped,
FRAMES_DROPPED goes up by one, and the port ignores lines until the next
``frame_start``. A refused frame writes nothing, not even headers, and changes
neither FRAMES_N nor PORT_STATUS_N. Which frame start finds the store full
depends on the block's timing, so a testbench checks only that refused frames
are counted and leave no trace in memory.

Counting rules
~~~~~~~~~~~~~~

The counters follow these rules, which settle the cases that the rules above
leave open.

* A dropped line or a skipped row may be counted at any point from its start
  to its end.
* A line that starts with no frame open counts in LINES_DROPPED, including the
  lines ignored after a frame was closed as broken.
* Every line of a refused frame, its first line too, counts in LINES_DROPPED as
  a line with no frame open.
* Every line that starts in an open frame takes a line position, a dropped line
  too, so tile rows and a partial last row are counted by position.
* Lines after a dropped line in the same tile row are never counted, even when
  they break a rule themselves, and a skipped row counts once.
* A ``line_start`` before the ``line_end`` of a frame's first line makes that
  first line one that broke the length rules.
* When ``frame_start`` arrives while a line is open, the open line is dropped
  first, then the frame is closed.
* On a line over 2,048 pixels, ``line_end`` still ends the line and its
  ``frame_end`` still acts.
* A ``frame_end`` on a line of the wrong channel closes the frame, because
  markers act on dropped lines. A port therefore carries one channel at a time.
* FRAMES_N also counts frames that write nothing, such as a frame whose first
  line broke the length rules.
* A tile passes the payload limit when ``pointer + 32 x beats`` exceeds
  ``payload_base + payload_size``. A payload that ends exactly at the end fits,
  and tiles without beats never pass it. A missing tile can pass the header
  limit. When one tile passes both limits, both status bits are set.
* A run of more than 1,023 skipped rows is sent as several descriptors.

Tile format
-----------

A tile is 16 columns by 4 rows of 16-bit pixels, ``T[r][c]`` with r = 0 to 3 and
c = 0 to 15, and tile column c of tile t is frame column 16t + c. It is coded as
four blocks of 4 x 4 pixels, block k holding columns 4k to 4k+3.

Predictors
~~~~~~~~~~

For the pixel at (r, c) of a tile, the neighbours are taken inside the tile only:

* left ``a`` is ``T[r][c-1]`` if c > 0, else ``T[r-1][c]`` if r > 0, else 0
* up ``b`` is ``T[r-1][c]`` if r > 0, else ``a``
* up-left ``d`` is ``T[r-1][c-1]`` if r > 0 and c > 0, else ``b``

Note that the first column of blocks 1 to 3 uses pixels of the block to its left.

.. list-table::
   :header-rows: 1

   * - predictor
     - prediction
   * - 0
     - ``a``
   * - 1
     - ``b``
   * - 2
     - ``(a + b) >> 1``, with a 17-bit sum
   * - 3
     - median edge detector: ``min(a, b)`` if ``d >= max(a, b)``, ``max(a, b)`` if
       ``d <= min(a, b)``, else ``a + b - d`` (modulo 2^16)

The residual is ``(x - prediction) mod 2^16``, read as a signed 16-bit number.
The width of a residual is the smallest w from 0 to 16 at which it fits in w bits
two's complement (0 fits in width 0, -1 needs 1, 1 needs 2). The width of a
predictor over a block is the largest width of its sixteen residuals. The block
takes the predictor of smallest width, the lowest number on a tie, and its mode
is ``{predictor[1:0], width[4:0]}``. Width 16 holds any pixel, so a block is
never larger than raw.

Coded block and payload
~~~~~~~~~~~~~~~~~~~~~~~

A coded block of width w is 16w bits: residual i (raster order in the block,
i = 4r + (c mod 4)) is bits ``iw + w - 1 .. iw``. The four coded blocks of a
tile are joined in block order, block 0 at bit 0, and cut into 256-bit beats
from bit 0. The last beat is padded with zeros. A tile therefore takes
``ceil((w0 + w1 + w2 + w3) / 16)`` beats, from 0 to 4, and every tile starts a
new beat. In memory a beat is 32 bytes, byte j holding bits ``8j+7 .. 8j``.

Header entry
~~~~~~~~~~~~

.. list-table:: One 32-bit entry a tile
   :header-rows: 1

   * - bits
     - field
   * - 6 .. 0
     - mode of block 0
   * - 13 .. 7
     - mode of block 1
   * - 20 .. 14
     - mode of block 2
   * - 27 .. 21
     - mode of block 3
   * - 30 .. 28
     - beats, 0 to 4
   * - 31
     - 0

A missing tile (of a skipped row) has the entry ``0x0FFF_FFFF``: beats 0 and every
mode ``7'h7F``, whose width 31 is otherwise never used. Modes with widths 17 to
30 are never written.

Memory layout
~~~~~~~~~~~~~

For each frame, entry i (tile index i = row x W/16 + tile) is written at
``header_base + 4i``. Tiles that have payload get consecutive beats from
``payload_base``, in tile index order, and a decoder finds the payload of tile i
by adding the beats of the tiles before it. Missing tiles and tiles of width 0
take no payload.

Address contexts and limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 32 contexts (port N, channel v, number ``4N + v``) has a payload
base, a payload size in bytes, a header base and a header size in entries. A
frame takes a copy of its context when its frame start reaches the address unit
and uses only that copy until it ends.

A tile whose payload would end past ``payload_base + payload_size`` is not
written, and neither is its header entry. A header entry whose index is not below
the header size is not written, whatever its tile. In both cases the frame is
closed as broken at that tile: its last partial header beat is written, the rest
of its tiles and entries are not written, and each tile not written counts in
TILES_DROPPED, a missing tile of a skipped row included. The frame's status records which limit was passed.

AXI writes
----------

.. list-table:: ``axiM_`` (M = 0, 1), in the ``clk`` domain
   :header-rows: 1

   * - signal
     - direction
     - value
   * - ``awvalid``, ``awready``
     - out, in
     - handshake
   * - ``awid[3:0]``
     - out
     - the pixel port N whose frame the write belongs to
   * - ``awaddr[39:0]``
     - out
     - 32-byte aligned
   * - ``awlen[7:0]``
     - out
     - beats less one, 0 to 3
   * - ``awsize[2:0]``
     - out
     - 5 (32 bytes)
   * - ``awburst[1:0]``
     - out
     - 1 (INCR)
   * - ``wvalid``, ``wready``
     - out, in
     - handshake
   * - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
     - out
     - data in AW order
   * - ``bvalid``, ``bready``
     - in, out
     - handshake
   * - ``bid[3:0]``, ``bresp[1:0]``
     - in
     - ID as sent; any response other than OKAY is an error

Manager 0 carries ports 0 to 3 (partitions 0 and 1) and manager 1 ports 4 to 7.
A stall on one manager holds back only the ports that it carries.
A payload write is one burst for a tile, split in two where it would cross a 4 KB
boundary. A header write is a single beat of eight entries at a 32-byte aligned
address. The last header beat of a frame may be partial, and then has strobes
only on the entries written. W beats follow AW order, and a W beat may come
before its AW.

The order of writes between ports, between the two partitions of a manager,
between a frame's header and payload writes, and between the writes of two
frames of one port is free. Each port's writes of one frame follow tile order,
for payload and for headers separately. The memory side must answer writes of
one ID in order, as AXI requires. A manager keeps at most 64 writes outstanding,
each burst half counting as one, and counts them as AXI_OUTSTANDING_M does.

A frame is *complete* when every write of the frame has been answered. Its port's
FRAMES counter then goes up by one and PORT_STATUS is updated, with the write
error flag set if any of the frame's writes was answered with an error. The
frames of one port complete in frame order, a frame without writes too. A
complete frame's data and headers are in memory. Closing a frame at the ports is
not completion.

Command and response streams
----------------------------

``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]`` (in) and ``rsp_valid``,
``rsp_ready``, ``rsp_data[31:0]`` (out) are valid/ready streams in the ``clk``
domain. A word moves only when valid and ready are both high, and ``cmd_valid``
may fall again before its word is taken.

.. list-table:: Command header word
   :header-rows: 1

   * - bits
     - field
   * - 31 .. 30
     - op: 0 read, 1 write, 2 and 3 invalid
   * - 29 .. 27
     - 0
   * - 26 .. 24
     - unit: 0 to 3 partition, 4 spine, 5 to 7 invalid
   * - 23 .. 8
     - 0
   * - 7 .. 0
     - register address (a word index)

A read packet is the header word alone, a write packet the header word and one
data word, and a packet with an invalid op is the header word alone. Packets are
answered in order, one at a time. Every packet gets a status word, and a read
also gets a data word after it (0 if the status is not OK).

.. list-table:: Response status word
   :header-rows: 1

   * - bits
     - field
   * - 31 .. 30
     - op, as received
   * - 29 .. 28
     - status: 0 OK, 1 unmapped address or write to a read-only register,
       2 invalid op or unit
   * - 26 .. 24
     - unit, as received
   * - 7 .. 0
     - address, as received
   * - others
     - 0

A write with status 1 or 2 changes nothing. Bits 29 to 27 and 23 to 8 of a
header are ignored.

Spine registers (unit 4)
------------------------

Reset values are 0 unless given. "Stage" registers hold the next settings of a
context, and only COMMIT makes them active.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5457_4501
   * - 0x01
     - SCRATCH
     - RW
     - 32 bits, no effect
   * - 0x02
     - CONFIG
     - RO
     - [3:0] encoder lanes a partition
   * - 0x08
     - STAGE_PAYLOAD_LO
     - RW
     - payload base [31:5]; bits 4 .. 0 read 0
   * - 0x09
     - STAGE_PAYLOAD_HI
     - RW
     - payload base [39:32] in bits 7 .. 0
   * - 0x0A
     - STAGE_PAYLOAD_SIZE
     - RW
     - payload size in bytes, bits 31 .. 5; bits 4 .. 0 read 0
   * - 0x0B
     - STAGE_HEADER_LO
     - RW
     - header base [31:5]; bits 4 .. 0 read 0
   * - 0x0C
     - STAGE_HEADER_HI
     - RW
     - header base [39:32] in bits 7 .. 0
   * - 0x0D
     - STAGE_HEADER_SIZE
     - RW
     - header size in entries, bits 19 .. 0
   * - 0x0E
     - COMMIT
     - WO
     - writing ``n`` in bits 4 .. 0 copies the six stage fields into context n
       as one set; bits 31 .. 5 are ignored; reads return 0
   * - 0x0F
     - COMMIT_PENDING
     - RO
     - bit n is 1 from a COMMIT to context n until a frame start on context n
       takes that set
   * - 0x10 + 4N
     - FRAMES_N
     - RO
     - frames of port N complete, wraps at 2^32
   * - 0x11 + 4N
     - PORT_STATUS_N
     - RO
     - last complete frame: [0] broken, [1] write error, [2] payload limit
       passed, [3] header limit passed, [5:4] channel
   * - 0x12 + 4N
     - TILES_DROPPED_N
     - RO
     - tiles of port N not written because of a limit
   * - 0x30, 0x31
     - AXI_ERRORS_M
     - RO
     - error responses on manager M
   * - 0x32, 0x33
     - AXI_OUTSTANDING_M
     - RO
     - writes that manager M has issued and that are not yet answered; a write
       counts from the cycle it is issued, which can be before its AW handshake
       (at most two such writes), until just after its response

Counters stop at 0xFFFF_FFFF, FRAMES_N aside, and are cleared only by
``rst_n``. Every address not listed is unmapped. A write to a read-only register
returns status 1.

Order at one register or context: a register read that meets a counter's update
returns the value from before or after it. A frame takes the set of its context
when its frame start reaches the address unit, which can be a whole tile row of
encoding, or a whole memory stall, after PORT_STATE_q shows the frame open. A
frame start takes the context's set whether or not it is pending. A COMMIT to
context n in the same cycle comes after the frame start: the frame takes the set
from before, and bit n of COMMIT_PENDING stays 1. A read of COMMIT_PENDING that
follows the status word of a COMMIT shows that COMMIT. A COMMIT while bit n is 1
replaces the pending set. A half-written stage set is never seen by a frame.

To give each frame of context n its own buffers, software commits one set for
every frame, the same set again if nothing changes. Once a frame has started
(PORT_STATE_q shows it open), software waits until bit n reads 0, which then
means that this frame has taken the set committed for it, and only then writes
the six stage registers and COMMIT for the next frame. A context that is left
without a pending set while a frame opens gives no such sign: that frame takes
whatever set is committed before its frame start reaches the address unit.

Partition registers (units 0 to 3)
----------------------------------

Port q (0 or 1) of partition k is pixel port 2k + q.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5457_5001
   * - 0x01
     - SCRATCH
     - RW
     - 32 bits, no effect
   * - 0x02
     - CONFIG
     - RO
     - [3:0] encoder lanes
   * - 0x08 + 4q
     - LINES_DROPPED_q
     - RO
     - lines dropped
   * - 0x09 + 4q
     - ROWS_SKIPPED_q
     - RO
     - tile rows skipped, partial last rows included
   * - 0x0A + 4q
     - FRAMES_BROKEN_q
     - RO
     - frames closed as broken by the partition
   * - 0x0B + 4q
     - FRAMES_DROPPED_q
     - RO
     - frames refused whole
   * - 0x10 + q
     - PORT_STATE_q
     - RO
     - [0] frame open, [2:1] channel, [15:8] tiles a row (W/16, 0 if unknown
       or no frame is open); [2:1] keeps the channel of the last frame that was
       opened, and a refused frame start leaves it

Counters stop at 0xFFFF_FFFF and are cleared only by ``rst_n``. The spine
decodes this map for every partition: it answers an unmapped address, or a write
to a read-only register, with status 1 itself and sends nothing on ``reg_``.

Test ports
----------

``scan_en`` and ``test_mode`` are low in functional use. ``scan_in[43:0]`` and
``scan_out[43:0]`` are the ends of 44 scan chains: chains 0 to 3 hold the spine's
``clk`` flops, chains 4 to 11 the flops of pixel domains 0 to 7, and chains
12 + 8k to 19 + 8k the chains of partition k. Every chain stays in one clock
domain, and the reset synchronizers are on no chain. In shift, every clock runs
at 10 ns.

Partition boundary
------------------

``twe_partition`` has all its pins on its east edge (in its own frame). Every
functional pin is registered on both sides. ``rst_n`` is a synchronous reset
driven by a spine flop. ``scan_en`` and ``test_mode`` are not registered.

.. list-table::
   :header-rows: 1

   * - prefix
     - signals
     - direction
   * - ``in0_``, ``in1_``
     - ``valid``, ``data[63:0]``, ``line_start``, ``line_end``, ``frame_start``,
       ``frame_end``, ``vc[1:0]``, ``abort``
     - in
   * - ``tile_``
     - ``valid``, ``kind[1:0]``, ``port``, ``vc[1:0]``, ``beats[2:0]``,
       ``mode[27:0]``, ``broken``; ``credit`` in
     - out
   * - ``beat_``
     - ``valid``, ``data[255:0]``; ``credit`` in
     - out
   * - ``reg_``
     - ``valid``, ``write``, ``addr[7:0]``, ``wdata[31:0]`` in; ``rvalid``,
       ``rdata[31:0]`` out
     - both
   * - others
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` in;
       ``scan_out[7:0]`` out
     -

``inQ_`` carries one beat of pixel port 2k + q a cycle, with the same meaning as
at the pixel port. ``inQ_abort`` is high for at least one cycle after the port's
FIFO was reset and before any beat from after the reset, and never in a cycle
with ``inQ_valid`` high.

The partition sends a tile's beats on ``beat_`` and then its descriptor on
``tile_``. It starts with 16 beat credits and 8 descriptor credits, spends one for
each beat or descriptor sent, and gets one back for each ``credit`` pulse.

.. list-table:: Descriptor kinds
   :header-rows: 1

   * - ``kind``
     - meaning
     - fields used
   * - 0
     - tile
     - ``port``, ``vc``, ``beats``, ``mode`` (the header entry's bits 27 .. 0)
   * - 1
     - frame start
     - ``port``, ``vc``
   * - 2
     - skipped rows
     - ``port``, ``vc``, ``mode[7:0]`` tiles a row, ``mode[17:8]`` rows
   * - 3
     - frame end
     - ``port``, ``vc``, ``broken``

A port's descriptors come in order: frame start, then tiles and skipped rows in
tile index order, then frame end. A frame whose first line broke the length
rules sends frame start and a broken frame end only. The order between the two
ports of a partition is free. The beats on ``beat_`` come in the order of their
tiles' descriptors, across both ports.

``reg_valid`` carries one request a cycle at most, and the spine sends the next
one only after ``reg_rvalid`` has answered the last. Every request, a write too,
is answered by one ``reg_rvalid`` pulse, with the read data or 0. The
partition therefore sees only mapped addresses, and writes only to SCRATCH.

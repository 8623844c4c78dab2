Attock-TWE design review
========================

The plan was reviewed against the requirements by reading, before design work
started. Each case was worked through the plan by hand, with its budgets
recomputed, and nothing was run. Cases O1 to O5 concern ordinary operation, L1
to L5 limits, errors and mode changes, and B1 to B5 budgets. Cases S1 to S6
came from a second reading of the plan. The plan and the interface
specification were changed as the table says, and the last column names the
testbench run (``+test=NAME``) or other check that covers each case. Every
testbench run named here passes on the RTL (run B1 in ``runs/``). The scan
shift simulation (L5, ``make scan-sim``) passes on the netlists of runs R6 and
E2, and flat timing (B3, ``make flat-timing``) on run R12 meets hold in both
modes at both corners, the worst +8.6 ps at FF. Later changes to the
architecture are reviewed in the same way. Cases C1 to C6 came from a reading
of the signed-off layout, its checks and its records, and their covers name
runs of the R19 layout and later ones. Cases C8 and C9 are defects found in
the RTL after R21.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - O1
     - With flops on both sides of the boundary, a ready signal on ``tile_``
       and ``beat_`` reaches the partition two cycles late, and beats sent in
       the meantime are lost. Waiting for a fresh ready before each beat gives
       0.25 beats a cycle, less than the 0.31 that raw data needs.
     - high
     - Both interfaces use credits. The spine keeps a receive FIFO for each
       partition, sized to the credit loop (16 beats, 8 descriptors).
     - ``+test=eventstall`` with AXI back-pressure on raw data, and an RTL
       assertion that no receive FIFO overflows
   * - O2
     - The kit's macro models OR a write into the old word, so a bank
       rewritten every other tile row reads back two lines ORed together. The
       register file model also has single-port pins unlike its LEF and
       Liberty view.
     - high
     - The SRAM wrappers use our own models, which overwrite, start unknown
       and have the Liberty pins. The sign-off configuration names them.
     - ``+test=workload`` and ``+test=case +case=random`` from an unknown start, each
       bank rewritten over many tile rows
   * - O3
     - At 0.17 writes a cycle, 16 outstanding writes keep up only while
       responses return within about 92 cycles.
     - medium
     - A manager counts outstanding writes up to 64, which covers 370 cycles.
       Writes are never retried, so a count is enough.
     - ``+test=workload`` with 200 cycles of memory latency reaching the goal
   * - O4
     - The goal of 18.0 pixels a cycle fails below six lanes. Four lanes peak
       at 16, and five leave under 1% of margin.
     - medium
     - ``LANES`` is still set from the first synthesis run, nearest 66,000
       cells a partition. The goal and the blanking rule are restated if it
       comes out below six.
     - ``+test=workload``, ``FIGURE pixels_per_cycle`` against the goal
   * - O5
     - With the address units in the middle of the spine, the round trip from
       a north partition took exactly six cycles, so any added stage broke the
       bound.
     - medium
     - The address units and their contexts sit at the north end beside the
       managers.
     - RTL assertion on the six-cycle bound, driven from all four partitions
       in ``+test=workload``
   * - L1
     - A frame whose last tile row is dropped never closes, because the spine
       learned of a frame end only from a flag on a tile. The header collector
       kept its partial beat, and the next frame's entries landed in it.
     - high
     - The tile queue carries descriptors without beats for frame start,
       skipped rows and frame end (with a broken flag), in order with the
       tiles.
     - ``+test=case +case=drops``, dropping the last tile row and the frame end line and
       checking the headers of both frames
   * - L2
     - Resetting one side of a pixel FIFO moves only one Gray pointer. A
       pointer going from 0111 to 0000 is sampled as a mix of bits, and a core
       reset alone left the write pointer at 5, so five stale beats were
       forwarded.
     - high
     - The FIFO is reset while either reset is low, in both domains at once,
       and the write side waits for the read side's acknowledge after the
       release.
     - ``+test=resets``, each reset alone in mid-traffic at its minimum length
       and in each cycle of a transfer between clocks
   * - L3
     - When the frame end line is dropped, its markers are lost too. The next
       frame on another channel then has all its lines dropped as a channel
       mismatch.
     - high
     - Frame markers act even on a dropped line, and a frame start on an open
       frame closes the old frame as broken.
     - ``+test=case +case=drops``, dropping the frame end line and then alternating
       channels
   * - L4
     - A short line in mid-frame leaves the rest of its bank holding an older
       line, which is encoded without any count.
     - high
     - The first line sets the frame's line length. A line of another length
       is dropped and counted with the rest of its tile row, whose entries are
       marked missing.
     - ``+test=case +case=drops`` with one short line in mid-frame, and ``+test=rules``
   * - L5
     - Registering ``scan_en`` at the partition boundary delays it, so the
       partition shifts in the capture cycle and captures in the first unload
       cycles.
     - medium
     - ``scan_en`` and ``test_mode`` are never registered and are timed as
       shift-mode paths. ``scan_en`` has a buffer tree of its own.
     - ``make scan-sim``: every chain of the routed netlists, with one capture
       cycle checked against a reference in which every scan flop sees
       ``scan_en`` directly
   * - B1
     - AXI and response outputs were said to miss 310 ps because their flops
       are clocked at about 450 ps of insertion.
     - none (rejected)
     - Sign-off counts port budgets from the mean clock arrival at the port
       registers, so insertion drops out. It also holds those registers within
       30 ps of that mean on ASAP7, which an early clock branch for them would
       break. The plan now says so.
     - signoff timing (spine port budgets and clock check)
   * - B2
     - The strip banks do not fit as drawn. In a 280 x 187 um partition only
       one 84 um bank fits in each port's half of the height, and eight in a
       row with 14 um gaps leave no room for the lanes.
     - medium
     - Each port's banks stand in one row along the north or south core edge,
       in facing pairs that share a 14 um pin channel (190 um a row). The logic
       takes the east 90 um and the payload queue stands two by two at the
       north-east.
     - placement check at the first placement, before the outline is frozen
   * - B3
     - A 6 ps hold margin on partition inputs is less than what the flat run
       adds. The partition's input hold constraint is fixed in its view, while
       the flat run derates its capture clock path by 5% of at least 200 ps at
       SS.
     - medium
     - The spine keeps a hold margin on partition inputs of 5% of the
       partition's measured insertion plus 5 ps at each corner.
     - ``make flat-timing``: flat timing with extracted parasitics, both
       modes, both corners
   * - B4
     - Same case as O4.
     - medium
     - As O4.
     - As O4.
   * - B5
     - A staging path with no logic needs one flop a half for each staging
       bit, 8,192 flops or about 27% of the cell area.
     - medium
     - One 4:1 selection is allowed before the staging flops, which leaves
       about 270 ps for wire at SS. Staging sits between the bank rows.
     - signoff timing of the bank-to-staging paths at SS
   * - S1
     - Header writes have no limit. A context for 1,920 x 1,080 (32,400 tiles)
       has a raw-size payload buffer and 129,600 bytes of header. A
       misconfigured camera sends 2,160 lines that compress to two beats a
       tile, so the payload check never trips while the headers run past their
       buffer. Zero-beat tiles and skipped rows use header space only.
     - high
     - Each context has a header size in entries, checked before every entry,
       skipped rows included. Past it the entry is not written but counted, and
       the frame closes as broken.
     - ``+test=case +case=limits``
   * - S2
     - The partition cannot see a pixel-domain reset. After a FIFO reset in
       the blanking between lines, the partition takes line 409 as line 401
       and closes the frame as good.
     - high
     - The spine raises ``in0_abort`` or ``in1_abort``. The partition closes
       the open frame as broken and ignores lines until the next frame start.
     - ``+test=resets``, a pixel reset between two lines
   * - S3
     - Changing buffers between frames can split a frame's headers between two
       settings, or load a 40-bit address of which only one 32-bit half is new
       when a frame start falls between the two writes.
     - high
     - Stage registers become active as one set by a COMMIT write. A frame
       copies its context at frame start and uses only that copy.
     - ``+test=frames``
   * - S4
     - A core reset during AXI writes breaks the protocol. A burst is left
       open, and late responses make the outstanding count wrap.
     - high
     - The interface specification requires the memory side of both AXI ports
       to be reset with ``rst_n``, discarding open writes and owed responses.
       The rule is part of the reset rules.
     - ``+test=resets``, a core reset in mid-burst
   * - S5
     - During a long stall of the memory side, frame and skipped-row events
       have no bounded storage.
     - high
     - Each port has an ordered event store. It merges consecutive skipped rows
       into one count, keeps room for the open frame's broken end, and refuses
       whole new frames when full, counting them.
     - ``+test=eventstall``
   * - S6
     - Nothing tells software when a frame is completely in memory.
     - medium
     - Each port writes with one AXI ID, answered in order. A frame's done,
       broken and error status is published in FRAMES_N and PORT_STATUS_N only
       when its last write is answered.
     - ``+test=frames``
   * - C1
     - Hold on the pixel/core crossings is false in every mode. In ``shift``
       all nine clocks come from the tester, and if a capture cycle pulsed
       them together, a pixel-to-core path would capture with no hold check.
     - high
     - Capture works one clock domain at a time, with capture pulses of
       different domains at least 10 ns apart (the plan, section Test; the
       integration notes, section Scan test). The constraints keep hold on
       the crossings false in ``shift``, which this procedure makes valid.
     - ``make scan-sim`` pulses ``clk`` and then each pixel clock in turn, and
       passes on R19 (run O2)
   * - C2
     - The scan simulation checked that every flop captures, but not the
       captured value.
     - medium
     - Every captured bit is compared with the pre-scan netlist, which the
       equivalence check ties to the RTL, loaded with the same state. The
       damaged netlist of ``make scan-sim-bad`` fails on the value check.
     - ``make scan-sim`` and ``make scan-sim-bad`` (run O2): 112,606 flops
       mapped, no bit differs
   * - C3
     - Flat timing ran, but no report excerpt was kept.
     - low
     - The worst setup and hold path of each of the four flat sessions is
       recorded with excerpts.
     - run O1
   * - C4
     - Thin margins: the partition's hold in ``shift`` (+3.9 ps at FF),
       ``pixN_rst_n`` (+19.3 ps) and the top's setup (+11.0 ps).
     - medium
     - Each stays listed in the README and must stay positive in every later
       run. A margin that goes negative is fixed in the layout, not in the
       constraints.
     - S15 (+3.9 ps hold in ``shift``) and S16; on R22 all three stay
       positive: partition hold in ``shift`` +3.9 ps (S24), top setup
       +5.0 ps at SS and hold +6.9 ps at FF (S25), ``pixN_rst_n`` recovery
       +19.4 ps in sign-off (S25) and +20.0 ps in flat timing (O5). The
       first layout of the current RTL missed the recovery by 25 ps (run
       N1), and the clock tree's buffer list mended it in the layout (E26)
   * - C5
     - The routed spine does not keep the budgets that the partition was
       signed off to: 554 pin misses, the worst -73.8 ps on a north
       partition's pixel input in ``func`` and -635.2 ps on ``scan_en`` in
       ``shift``.
     - high
     - Fixed in R20 (commit 9462bf3). The partition's budgets are split by
       pin group where it has room (``constraints/twe_partition_budgets.sdc``;
       scan pins 4.0 and 3.0 ns in ``shift``), which its routed layout meets
       (sign-off +5.3 ps of setup, S19 and S20). R19's spine still missed 248
       pins against the split. R20 keeps R19's placement and tree; on the
       global routes the spine's boundary register groups move up the clock
       tree by what their budgets need (at most 100 ps), and the stages on
       the routes repair against the partition's budget model
       (``flow/top/groute_clock.tcl``, ``PARTITION_MODEL=routing``). Runs E12
       to E16 and E17 to E22 are the ways that did not serve.
     - ``make handoff-budgets`` passes on R20, worst margin +23.7 ps (run
       E23), on R21, +9.7 ps (S22 and S23), and on R22, +21.8 ps, in the
       clean ``make signoff`` at b5fd34d (S24, S25, O5); it fails on R19
       (248 misses against the split). Flat timing of R20, R21 and R22 meets
       in both modes at both corners (E23, O4, O5)
   * - C6
     - Five mutants survive the testbench: partition 8, 26 and 92 (S15) and
       top 2 and 90 (S14).
     - medium
     - Partition 8 is killed by a partition-level testbench
       (``tb/twe_partition_tb.sv``, ``+test=counter_reset``), an extra bench
       of the partition's sign-off, which does not count at a release. The
       other four cannot be told from the design by any input that the
       specification allows, for the reasons in the section below.
     - run M1: 29 of 30 caught, 8 among them; the top's mutants were not
       run again
   * - C7
     - The top's sign-off of R20 (S21) failed ``clocks``: two scan chain ends
       at the chip's scan ports were registers of beat capture groups whose
       clock the flow moves up the tree, 69.9 ps before the clock's mean at
       SS against 34.48 ps.
     - high
     - Fixed in R21 (commit 77623ec). On the routed layout, ahead of the
       routed repair, each chain end that is a spine register next to the
       partition pins changes places in its chain with the nearest flop that
       is not, and the changed nets are routed again
       (``flow/top/scan_ends.tcl``). Choosing the ends at the tree stage
       instead changed every later repair (run E25, -93.4 ps).
     - S23 (clean ``make signoff`` at 4fa47f2): ``clocks`` passes, 58 of 58
       items, worst port register 23.5 ps from the mean; on R22, where the
       step moved three ends, S25 passes it with 20.4 ps
   * - C8
     - A COMMIT made once PORT_STATE_q shows a frame open can reach that
       frame: the address unit copies the context only when the frame start
       reaches it, behind the tiles still in the lanes or a memory stall, up
       to a tile row of 2,048-pixel lines later, and nothing at the ports
       shows when.
     - high
     - Fixed in commit 64e77d7. Each address unit keeps a pending bit for
       each context, set by a COMMIT and cleared when a frame takes the set,
       read as COMMIT_PENDING (spine 0x0F). The interface specification
       (Spine registers) and the integration notes (Programming a context)
       give the procedure: one COMMIT for every frame, made once its frame
       has started and its bit reads 0.
     - ``+test=frames`` (no stall, and under an AXI stall) and
       ``+test=commands``; both fail on the RTL before the fix and pass in
       S24 and S25
   * - C9
     - A pixel FIFO can stay closed after its reset: its write side waited
       for an acknowledge seen low after its own release, which never came
       when the read side went live first (pixel periods over about two core
       periods, or a write-side release about 268 ps late at 900 MHz).
     - high
     - Fixed in commit 64e77d7. The write side opens on the first
       acknowledge after its release; the reset's minimum length and the
       one-period bound on its path to the read side keep an acknowledge
       from before the reset out of the synchronizer. Pixel clocks of 1,111
       to 10,000 ps are allowed.
     - ``+test=resets`` (pixel resets alone at 1.40 to 10 ns) and ``make
       bench-fifo`` (write side released up to 689 ps late, and the read
       side held in reset, 1,712 resets); both fail on the RTL before the
       fix, and ``+test=resets`` passes in S24 and S25

Mutants that no test can kill
-----------------------------

Five mutants of the last sign-off runs survive every testbench run, and no
input sequence that the interface specification allows tells them from the
design at the chip's ports. A fifth (partition mutant 8) is killed only by the partition
testbench, because the spine's reset order hides it from the top. Each case
below gives the change, what it would take to see it, and why the ports never
show it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mutant
     - change
     - why no input shows it
   * - partition 8 (``u_registers.counter_add``)
     - the reset no longer clears ``counter_add[1][0]``, the increment of
       LINES_DROPPED_1 on its way to the counter, so it keeps its value
       through the reset and is added after the release
     - Seen only when a line of port 1 is dropped in the cycle before the
       partition's reset acts. The core reset clears the ``in_`` pin
       registers of every port in one cycle. The north partitions (1 and 3)
       get their ``rst_n`` pin in that same cycle, but the south ones (0 and
       2) get it one cycle later, through the mid-spine stage, so their last
       beat has already been counted when the reset arrives. The top-level
       testbench therefore cannot kill it at ``u_partition0``. The partition
       testbench (``twe_partition_tb``, ``+test=counter_reset``) drives a reset into a
       stream of stray lines, as the north partitions see it, and reads
       LINES_DROPPED_1 as 1 where 0 is due.
   * - partition 26 (``g_port[0].u_line_writer``)
     - a FIFO abort no longer takes precedence in the computation of
       ``frames_dropped_add``, so a frame start in the same cycle as an abort
       could count in FRAMES_DROPPED
     - A frame is refused only on a beat with ``line_start``, which needs
       ``inQ_valid``. The partition boundary never has ``inQ_abort`` and
       ``inQ_valid`` high in one cycle (interface specification, section
       Partition boundary). In the spine both come from one register pair
       that is cleared together, and the FIFO sets ``out_valid`` only while
       its read side is live and ``out_abort`` only while it is not.
   * - partition 92 (``u_encoder.g_lane[3].u_lane.word_valid`` stuck at 1)
     - the lane writes its packing register into the output slot on every
       cycle, not only when 16 bits are complete
     - Within a block the slot index only rises, and each slot is last
       written with its complete word before the block's ``coded_valid``.
       Any later write, from the next block or from idle shifts, lands on
       the edge at which the packer captures the block or after it, so the
       packer still reads the block's own words. Slots at and above the block's width are masked by the
       packer. The extra writes also open the lane's output clock gate, which
       changes no value.
   * - top 2 (``u_partition2`` payload queue, ``g_entry[7].tag[2]`` inverted)
     - the port bit of tile list entry 7 reads inverted, and the gated flop
       reloads the inverted value on each edge of its entry clock
     - The entry clock runs only when the entry is written, at the tile's
       start and again when the packer closes it. The bit reads inverted
       after the start and correct again after the close. It is read only
       when the tile has left the payload queue, which is always after the
       close, and the entry is not started again before that read, because
       the tile count keeps at most 16 tiles open. With ``scan_en`` low
       (functional use) no other edge reaches the entry.
   * - top 90 (``u_partition2`` payload queue, ``space_next`` bit 2)
     - in every cycle without a tile start, the free-entry count flips its
       bit 2
     - ``room`` needs both at least four free entries and fewer than 16 open
       tiles. Every open tile holds at most four entries, so fewer than 16
       open tiles already leave four entries free, and the space term never
       refuses a start in the design. The mutant can therefore only refuse
       a start that the design takes, when its wrong count falls to 0 to 3,
       and the next flip of bit 2 ends the refusal within a few cycles. The
       only effect is a tile start a few cycles later. With eight lanes a
       partition drains a tile row pair in 2,048 cycles against 3,300 for
       the next to fill (the plan, section Lanes and throughput), so a few
       cycles leave the throughput goal untouched. Only while a
       memory stall holds the queue full could the delay move the point at
       which a strip half frees, and with it which arriving line is dropped.
       The specification leaves that choice to the block's timing, as it does
       for refused frames, so no test written from it can tell the two.
   * - top 23 (``g_port[5].u_fifo.u_acknowledge_sync.sync_out`` stuck at 1)
     - the pixel FIFO's write side opens at the first pixel edge after its
       own release, without waiting for the read side
     - Seen only if the write side moves its pointer before the read side is
       live. Its first beat moves the pointer at the fifth pixel edge after
       the release reaches its synchronizer, at least 4.4 ns later at
       900 MHz. The read side is released by the same pin, or by the core
       reset's registered copy, over paths bounded to one core period, and
       it is live at the third core edge after its reset input rises, so at
       most 2.8 ns after the pixel reset's release and 2.1 ns after the
       copy's. The read side is
       therefore live first at every allowed pixel clock period, and the
       FIFO behaves as the design. The FIFO testbench (``make
       bench-fifo``), which holds the read side in reset through the FIFO's
       own reset input, loses beats or leaves the port dead in 104 of 112
       releases with this change.

To back the arguments, mutants 92, 2 and 90 were built by hand into a copy of
the RTL, each next to an unmutated copy of the state it changes, and mutant 26
was looked for in the unmutated design. All twelve top-level testbench runs
were repeated in the simulator for each, and every run printed BENCH PASS. The
counts agree with the arguments.

.. list-table::
   :header-rows: 1

   * - mutant
     - where the change acts
     - difference at what the design reads
   * - partition 26 (not built)
     - 24 to 466 abort cycles a run, over all eight line writers
     - 0 cycles with an abort and a beat together
   * - partition 92
     - other words in the lane's output slots in 46 to 17,121 cycles a run
     - 0 of 26 to 256 blocks a run differ in the slots the packer reads
   * - top 2
     - entry 7 reads inverted in 51 to 1,866 cycles a run
     - 0 of 1 to 32 reads of entry 7 a run differ
   * - top 90
     - ``room`` held low in 0 to 684 cycles a run in which the design would
       have given it
     - the space term never refused a start in the unmutated count, in any
       partition, and the workload run keeps 19.35 pixels a cycle and the same
       cycle count

Mutant 90 also trips the payload queue's own assertion ``space_bounded`` in
every run, because its count leaves 64 in the first idle cycle. The mutation
check runs without the design's assertions, so that does not count there.

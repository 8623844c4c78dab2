R4: clock tree and routing at both levels
=========================================

Both levels were taken from placement through clock tree, repair at SS and FF,
global and detailed routing, fill and GDS, from the RTL of commit 5c8d51a and
the flow of commit 47aece2. The partition's LEF and Liberty views were written
from its final stage, one corner a session.

.. list-table::
   :header-rows: 1

   * - level, stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - partition, after the tree
     - +6.2
     - -18.5
     - +164
     - -12.2
   * - partition, routed
     - +14.5
     - +25.7
     - +191
     - +9.4
   * - top, after the tree
     - -515
     - +19.8
     - -193
     - +6.1
   * - top, routed
     - -439
     - +26.8
     - -129
     - +9.3

Detailed routing left no violations at either level, and global routing no
overflow. In the partition the flops, the 16 bank clock pins and the 8 payload
queue clock pins arrive at 316, 327 and 311 ps (means at SS), within 15 ps of
each other, and the flops spread by 36 ps. The latest clock pin at the top is
583 ps from the ``clk`` pin, under the 645 ps limit. Hold buffers take 1.5% of
the partition's cell area and 3.8% of the top's, SLVT 11.4% and 13.1% of cells.

Three causes decided the result. The bank clock pins of the north row sat at
the far end of their pin channels, with 170 ps slews, until that row was
flipped (R180 and MX), after which the tree builder balanced the three sink
groups on its own. Chains stitched by location before the tree crossed clock
leaves, so hold repair added 25,000 buffers on scan links at the top; chains
reordered by clock leaf after the tree took the hold buffers from 6.1% to 1.5%
of cell area in the partition and from 12.2% to 3.8% at the top. Extraction
results did not reach the timer until they were written and read back as SPEF.

The top's routed misses, read from the paths:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: axi0_awvalid (output port clocked by clk)       -439.2 slack
   Startpoint: axi1_wready (input port clocked by clk)
   Endpoint: u_writer1.u_manager.u_data_gate.u_icg          -101.9 slack
   Startpoint: axi1_wready (input port clocked by clk)
   Endpoint: u_writer1.g_partition[0].u_fifo.beat_read[0]    -58.3 slack
   Startpoint: pix1_rst_n (input port clocked by pix1_clk)
   Endpoint: g_port[1].u_fifo.u_read_reset.stage2            -11.6 slack

``rst_n`` had an input delay at the clock's mean arrival, about 550 ps at SS,
which its 689.6 ps bound then had to absorb on the way to the handshake outputs
that it gates. ``wready`` steered the load of the next beat and so reached the
beat FIFOs' read pointers. Both are mended in commit 5ec29d1 (see R5).

The spine flops spread 84 ps after routing, over the 60 ps that a partition is
allowed but within the 120 ps across levels. The late flops are the gated
receive FIFO entries of partition 0. Not checked in this run: IR drop, flat
timing and any sign-off check of the top.

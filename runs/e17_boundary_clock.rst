E17 to E23: the spine's boundary registers moved up the clock tree, and R20
===========================================================================

Runs E12 to E16 laid the spine out against a budget model of the partition
and lost the spine's own port and reset paths with the new placement. These
runs keep R19's placement and tree and change only what the budgets need: the
clock arrival of the spine registers next to the partition pins, and the
repairs on the routes. E23 keeps every partition budget and became the layout
of record R20 (commit 9462bf3). All runs were made at eight threads on the
partition of R13, each in a worktree with a build folder of its own, and
started from R19's placement (E17 and E18) or from R19's tree (E19 on); the
figures are from the runs' own reports and the hand-off budget check, kept
with the session's builds and not committed.

Where R19 stood
---------------

From the routed R19 with the same views and extraction as the flow (scratch
sessions, not committed):

* The spine's boundary register groups each have a clock gate of their own:
  the pixel pin words of the eight ports (70 registers each), the beat data
  captures (256 each), the tile field captures (37), the register requests
  (41) and responses (32) of each partition. 44 boundary registers have no
  gate (pin controls, credits, valid flags).
* On the global routes the spine's flops sit at 565.9 ps mean at SS, the
  partitions' clock pins at 229.8 ps; the budgets count from the partition's
  mean register arrival, 282.0 ps further. The spine is about 54 ps after that
  reference, and the pixel pin words of the north partitions about 95 ps
  after it on the routed layout (E12 to E16).
* The pixel pin word registers' other inputs had 220 ps or more of setup
  slack, and the beat capture registers' outputs 470 ps: moving their clocks
  earlier by 100 ps costs those paths nothing.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - what changed against R19
     - result
   * - E17
     - the tree stage aims every boundary register 100 ps before the rest
       of the tree, which the tree builder builds as skew
     - the tree builder then leaves the tree as it is on the global routes
       (a tree with skew on purpose is not evened out), the spread of the
       spine's flops rose from 47.5 to 145.8 ps at SS and the AXI write-ready
       inputs missed by 41.9 ps at global route; 582 budget misses at global
       route, now on the minimum side of the south pixel inputs and register
       writes (-20.6 ps). Stopped at global route.
   * - E18
     - as E17, each launch register aimed by its own path to the pin
       (-10 to -85 ps), captures at -60 ps
     - global route -41.9 ps, total -2,009 ps; 38 budget misses. Stopped at
       global route: the tree could not be evened out.
   * - E19
     - R19's tree as built and evened out; on the global routes, before the
       repair, each boundary clock gate (or ungated register) whose pins miss
       their window by the hand-off check's reckoning moves its clock pin to
       the input net of the buffer above, until the need is met or 90 ps
     - 28 of 68 groups moved; global route -26.5 ps (write manager paths,
       clocks 20 ps later where the moved pins loaded the nets above), 13
       budget misses at global route. Stopped at global route.
   * - E20
     - E19 with a BUFx4 of its own for each moved pin, next to the driver of
       the net above, at most 100 ps, and the move after the first design
       repair
     - the captures now launch up to 85 ps earlier into the receive FIFOs,
       whose hold misses (-35.4 ps, 1,262 endpoints) made the setup repair
       take back all its steps: global route -57.4 ps, total -12,032 ps.
       Stopped at global route.
   * - E21
     - launch groups moved only; the stages on the routes read the budget
       model (the views up to the tree)
     - the hold repair against the model's output arcs delayed the beat
       captures too far: beat output maximum over the budget by up to
       20.5 ps, 67 misses at global route; AXI and response outputs -47.1 ps.
       Stopped at global route.
   * - E22
     - E20 with the hold of the moved groups mended right after the move,
       ahead of the setup repair; views on every stage
     - flow at the end +6.3 ps setup (SS), +9.7 ps hold (FF); chip skew
       102.9 ps at SS; 62 budget misses (worst -54.9 ps,
       ``u_partition1/in1_data[61]``): the pin word moved 41 ps, and the
       repair, seeing slack in the views, sized its path down (349 ps
       against 322 ps in R19)
   * - E23
     - E22 with the budget model on the routes (``PARTITION_MODEL=routing``)
     - flow +8.7 ps setup at SS, +10.2 ps hold at FF; hand-off budget check
       PASS at SS and FF in func and shift, worst margin +23.7 ps
       (``u_partition2/beat_data[147]`` max); flat timing met in both modes
       at both corners; chip skew 103.6 ps at SS, 70.1 ps at FF (limit 120)

E17 and E18 show that skew built by the tree builder stops the evening-out of
the tree on the global routes, which R19 needs for its port paths. E19 and
E20 show the two costs of moving clocks after it: load on the nets above,
which a buffer of its own removes, and hold on the paths that the moved
captures launch, which the setup repair will not trade against. E21 and E22
show that neither the model alone nor the moves alone are enough: delay alone
cannot fit the beat outputs' window at both corners, and a repair against the
views gives back on the pixel paths what the clock moves gain.

R20: the layout of E23
----------------------

Commit 9462bf3 holds E23's files: ``flow/top/boundary_registers.tcl`` (the
boundary registers and the partition's budget windows), ``flow/top/groute_clock.tcl``
(the moves, their report ``twe_top_boundary_clock.txt`` and the hold repair
after them), the step in ``flow/common/global_route.tcl`` that sources it, and
the ``routing`` model in the Makefile, now the default. The main checkout's
build took E23's build folder; ``make top-gds`` there found every stage's
inputs equal and redid only the GDS merge and the picture. The partition is
R13, byte for byte (DEF, netlist, extraction, views).

Moved on the global routes (clock arrival at SS on the routed layout, R19 to
R20):

=========================================  ==========  ==========
register                                   R19 (ps)    R20 (ps)
=========================================  ==========  ==========
``g_port[3].u_pin_word.q[61]`` (north)     562.9       525.8
``g_port[7].u_pin_word.q[10]`` (north)     563.5       505.3
``g_port[0].u_pin_word.q[10]`` (south,     565.2       570.8
not moved)
``g_partition[1].u_beat_pin_data.q[62]``   552.4       504.6
``g_partition[0].u_beat_pin_data.q[100]``  543.0       485.6
``g_partition[0].u_tile_pin_fields.q[7]``  555.5       519.9
``u_writer0.u_manager.axi_wdata[0]``       556.0       551.7
=========================================  ==========  ==========

28 of the 68 groups moved: the beat captures of all four partitions, the tile
field captures of partitions 0 and 2, the register responses, the pixel pin
words of ports 2, 3, 6 and 7 (the north partitions), their pin controls, and
some credit and valid registers.

What R20 costs against R19 (flow reports at the end):

===========================  ==============  ==============
figure                       R19             R20
===========================  ==============  ==============
setup at SS (func)           +7.6 ps         +8.7 ps
hold at FF (func)            +9.6 ps         +10.2 ps
standard cells               98,735          102,843
hold buffers                 10,709, 3.41%   15,364, 5.11%
                             of cell area    of cell area
SLVT share                   11.9%           12.1%
chip skew at SS (flat)       73.8 ps (O1)    103.6 ps (E23)
===========================  ==============  ==============

Flat timing of E23 (``make flat-timing`` on its build): func setup +8.6 ps at
SS and +125.5 ps at FF, hold +23.5 ps at SS and +8.6 ps at FF, recovery
+14.3 ps at SS; shift setup +53.9 ps at SS, hold +8.6 ps at FF. Every session
has no failing endpoint.

E24: the port registers
-----------------------

The top's whole sign-off of R20 (S21) failed one check: sign-off holds every
register on a path of the top's own ports within 34.48 ps of the clock's mean
arrival, and two registers of the moved beat capture groups are scan chain
ends at the chip's scan ports (``g_partition[0].u_beat_pin_data.q[30]`` from a
``scan_in`` port, ``g_partition[3].u_beat_pin_data.q[132]`` to
``scan_out[3]``), 69.9 ps before the mean at SS. E24 changed only
``flow/top/groute_clock.tcl``: a group that holds a register on a path of the
top's ports (``port_registers`` of ``flow/top/port_registers.tcl``) moves at
most 25 ps. That left the beat group of ``u_partition0`` where the tree put it
and moved that of ``u_partition3`` by 23.7 ps (estimate); 27 of 68 groups
moved. Results: hand-off budget check PASS, worst margin +5.3 ps
(``u_partition1/in1_data[57]``, input maximum at SS); flow at the end -0.3 ps
of setup at SS on ``axi1_awaddr[31]``, +9.6 ps of hold at FF; flat timing
func SS -2.5 ps on the same output (one endpoint), every other session met;
102,528 cells, hold buffers 5.13%. The change was not committed: E24 trades
the port-skew miss for a flat-timing miss on an AXI address output, and its
port-register skew was not judged by sign-off. R20 stays the layout of record
with S21's failure open.

Weaknesses
----------

* The chip's skew across levels is 103.6 ps at SS against the limit of
  120 ps, where R19 had 73.8 ps: the skew on purpose takes most of the room.
* Hold buffers are 5.11% of the top's cell area against the bound of 7%.
* The need of each group is read on the global routes ahead of the repair,
  whose estimate of the long pixel wires is worse than the extraction (the
  worst north pixel pin of R19's tree read 462.2 ps there against 403.8 ps
  routed); the moves are therefore bounded (100 ps) rather than exact, and
  the budget model on the routes does the rest.
* The moves depend on each boundary group having a clock gate of its own;
  a group that shares its gate with other registers moves register by
  register.
* The step knows the partition pins of each group but not the top's own
  ports: a group that holds a scan chain's end at a chip scan port moves that
  port register too, which fails sign-off's port-register skew (S21). E24
  bounds such groups and then misses flat timing by 2.5 ps.

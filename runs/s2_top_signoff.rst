S2: first whole sign-off of the top
===================================

``signoff run signoff/twe_top.toml`` ran on a copy of the R6 top (commit
75db30c) with the R4 partition's GDS and views, on 4 cores beside other work.
The session ended before the run did, so the checks after ``slack`` are not
reported here. The lines read:

.. code-block:: text

   PASS  placement, size, design, equiv, grid, rtl, macros, bench, coverage,
         parasitics, electrical, corners
   FAIL  structure  36 constant outputs (axi*_awaddr[4:0], ...), 4 unread inputs (axi*_bid[3:2])
   FAIL  crossings  4590 crossings with no [[crossing]] entry
   FAIL  lvs        2600463 wires, vias or pins of the database are missing from the GDS
   ERROR power, ir  the workload fails on the final netlist: status word a0000000
                    for op 1 unit 4 address 08
   FAIL  slack      setup/func/SS -30.7 ps, axi1_wready to axi_wdata[182]
                    removal/shift/SS -495 ps, pix4_rst_n to the FIFO read-reset synchronizer
                    hold/shift/SS -358 ps, pix7_rst_n to g_port[7].u_fifo.out_abort

What followed:

* structure. The constant outputs and unread inputs are AXI fields that the
  interface specification fixes. They are listed under ``[[allow]]`` with that
  reason (commit after 361aa20); not yet rerun.
* crossings. The pixel FIFOs' Gray pointers, acknowledge, words and the reset
  synchronizers are now listed (same series of commits); not yet rerun.
* power and ir. The final netlist misparses the first command packet exactly
  as the mutation model of the RTL does (see the pending list), while the RTL
  passes in Verilator and in the four-state simulator. Two independent readings
  of the design agree against the RTL simulation, so the fault is most likely a
  simulation race in the RTL itself, such as a register behind a clock gate that
  takes its input one cycle off in the RTL model. It is open, and the top's IR
  drop is not measured.
* lvs. The top's GDS lacks most of the database's wires and the fill cells at
  their places. The top's GDS merge reads the partition GDS beside the top DEF;
  the cause is not found yet.
* slack in shift. The pixel resets are clocked inputs in shift, with the 2.0 ns
  budget of every shift port, and their removal and hold checks at the FIFO
  reset synchronizers fail by up to 495 ps. Open.
* slack in func. As in R6: -30.7 ps at SS on ``wready`` into the W output
  enables. Open.

Not run or not read: gatesim, mutants, drc, clocks, sdc, constrained,
exceptions, levels (which needs a passing partition run), goals, faults and
record.

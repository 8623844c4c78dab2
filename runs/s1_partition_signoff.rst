S1: first whole sign-off of the partition
=========================================

``signoff run signoff/twe_partition.toml`` ran whole on a copy of the R4
partition (synthesized netlist, routed DEF and GDS of commit 47aece2), with the
testbench of commit 5c8d51a. It took 46 minutes on 4 cores beside other work.
Verdict: SIGNOFF FAIL, 23 checks passed, 5 failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing       6 of 6 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  equiv / rtl   6 of 6 items passed each
   PASS  bench        15 of 15 items passed
   PASS  coverage      lines 95.6%, branches 92.0%
   FAIL  ir           drop/VDD: 1.5527 % (at most 1), 10.9 mV at
                      u_encoder.u_payload_queue.g_quarter[2].u_ram.u_ram
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   FAIL  gatesim      twe_command.sv:428: Assertion failed ... one_request_at_a_time
   FAIL  structure    unread_input: test_mode
   ERROR record       no recorded figures

Causes and fixes:

* gatesim. Every run failed at time 0 on an assertion of the command unit,
  evaluated before the power-on reset had acted on a random start state. The
  testbench now turns the design's assertions on after the power-on reset
  (commit 5ec29d1). Not yet rerun on the netlist.
* structure. ``test_mode`` has no load in the partition, since its reset is a
  registered synchronous input with nothing to bypass. It is listed under
  ``[[allow]]`` with that reason.
* ir. The worst drop is at the lower payload queue pair, which the floorplan
  check had moved 14 um below the upper pair. The grid fed those macros through
  M5 straps every 5.4 um, one or two taps across an 8.36 um macro. A trial with
  M5 straps every 1.8 um over the macros and M6 straps every 2.7 um (run E1)
  keeps setup at +14.5 ps and routes with no violations, and brings VDD to
  0.81% but leaves VSS at 1.42%, at a clock buffer in the top row. A second
  trial (E2) also sets the M5 straps over the logic every 2.7 um, so the M1
  and M2 rails reach a via twice as often: sign-off's ir check then reads
  0.44% on VDD and 0.49% on VSS, setup +21.6 ps at SS, hold +8.6 ps at FF and no
  router violations. The committed grid is E2's. Only grid, power and ir were
  run on E2.
* mutants. Six survivors in the draw over all modules, and one in the control
  draw, which passed at 19 of 20. Each needs a better test: a saturating counter's reset, the skipped-row
  count at the fourth line, ``PORT_STATE``'s tile count while no frame is open,
  an abort that refuses a frame, a median predictor input bit, the average
  predictor's input bit and a lane's word valid. They stay listed.
* record. No figures are recorded yet; the first whole run that passes the other
  checks will record them.

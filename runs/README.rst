Runs
====

Each row is one run of the flow or of sign-off that decided something. Runs
are named by date and number, and every figure in the README and the documents
names its run. Timing is at SS in ``func`` unless the row says otherwise. Area
is the standard-cell area reported by the placer. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area
     - record
   * - R1
     - both
     - synthesis
     - -130 (part.), -105 (top), estimate
     - -
     - -
     - -
     - -
     - 57,057 / 72,556 cells
     - `first synthesis <r1_first_synthesis.rst>`_
   * - R2
     - partition
     - detailed placement
     - -722
     - -
     - -
     - -
     - -
     - -
     - `placement trials <r2_placement_trials.rst>`_
   * - R3
     - partition
     - detailed placement
     - -6.4
     - -13.6
     - 17.9 (ideal clocks)
     - 0
     - -
     - 62,432 cells, 64% utilization
     - `placement trials <r2_placement_trials.rst>`_
   * - R3
     - top
     - detailed placement
     - +10.0
     - 0
     - 19.9 (ideal clocks)
     - 0
     - -
     - 79,476 cells, spine 67%
     - `placement trials <r2_placement_trials.rst>`_
   * - R4
     - partition
     - routed, GDS, views
     - +14.5 (FF +191)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 67,412 cells, 11,727 um2
     - `routing <r4_routing.rst>`_
   * - R4
     - top
     - routed, GDS
     - -439 (FF -129)
     - -4,482 (both corners)
     - +9.3 (FF)
     - 0
     - 0
     - 97,587 cells, 19,801 um2
     - `routing <r4_routing.rst>`_
   * - S1
     - partition
     - whole sign-off of R4
     - slack check passed
     - -
     - -
     - -
     - 0 (drc passed)
     - 67,671 cells, 65.0%
     - `first partition sign-off <s1_partition_signoff.rst>`_
   * - B1
     - both
     - testbench on the RTL
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs pass
     - `testbench <b1_bench.rst>`_
   * - R5
     - top
     - routed, GDS
     - -64.1 (FF +92.1)
     - -5,657 (both corners)
     - +10.3 (FF)
     - 0
     - 0
     - -
     - `top closure <r5_top_closure.rst>`_
   * - R6
     - top
     - routed, GDS
     - -31.8 (FF +87.7)
     - -1,806 (both corners)
     - +8.4 (FF)
     - 0
     - 0
     - 99,734 cells, 20,187 um2
     - `top closure <r5_top_closure.rst>`_
   * - E1
     - partition
     - routed, with M5 every 1.8 um over macros and M6 every 2.7 um
     - +14.5 (FF +180)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 67,620 cells; IR 0.81% VDD, 1.42% VSS
     - `first partition sign-off <s1_partition_signoff.rst>`_
   * - S2
     - top
     - whole sign-off of R6, incomplete
     - -30.7 (func SS); shift removal -495
     - -1,617 (func SS)
     - shift hold -358
     - -
     - -
     - -
     - `first top sign-off <s2_top_signoff.rst>`_
   * - E2
     - partition
     - routed, with M5 and M6 every 2.7 um and M5 every 1.8 um over macros
     - +21.6 (FF +184)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 68,041 cells; IR 0.44% VDD, 0.49% VSS
     - `first partition sign-off <s1_partition_signoff.rst>`_
   * - R12
     - top
     - routed, GDS
     - -7.9 (FF +114.0)
     - -43.5 (both corners)
     - +9.6 (FF)
     - 0
     - 0
     - 98,722 cells, 20,028 um2
     - `top closure R7 to R13 <r7_top_closure.rst>`_
   * - R13
     - both
     - routed, routed repair, GDS
     - +6.0 (FF +114.0); partition +21.6
     - 0
     - +9.6 (FF); partition +8.6 (FF)
     - 0
     - 0
     - 98,728 cells, 20,030 um2
     - `top closure R7 to R13 <r7_top_closure.rst>`_
   * - R14
     - top
     - routed, routed repair
     - -52.2 (FF +101.0)
     - -3,383 (both corners)
     - +10.7 (FF)
     - 0
     - -
     - taken back
     - `top closure R7 to R13 <r7_top_closure.rst>`_
   * - R15
     - top
     - routed, routed repair at a 20 ps margin
     - -7.9 (FF +114.0)
     - -43.5 (both corners)
     - +9.6 (FF)
     - 0
     - 0
     - taken back
     - `top closure R7 to R13 <r7_top_closure.rst>`_
   * - S3
     - partition
     - whole sign-off of R13
     - met (36 of 36 slack items)
     - 0
     - met
     - -
     - 0 (drc pass)
     - FAIL: gatesim (stale row); open: mutants, record
     - `sign-off of R13 <s3_signoff.rst>`_
   * - S4
     - top
     - whole sign-off of R13, stopped before drc
     - -10.4 (func SS)
     - -18.4 (func SS)
     - met
     - -
     - -
     - fail: slack, electrical, crossings, lvs (stale row)
     - `sign-off of R13 <s3_signoff.rst>`_
   * - S5
     - top
     - whole sign-off of R13, stopped in drc and mutants
     - -10.4 (func SS, pending)
     - -
     - met
     - -
     - -
     - 19 pass; open: slack, electrical; error: sdc, exceptions, constrained, clocks (time-out)
     - `sign-off of R13 <s3_signoff.rst>`_
   * - S6
     - partition
     - whole sign-off of R13 with --record
     - +10.3 (worst mode and corner)
     - 0
     - +3.9
     - -
     - 0 (drc pass)
     - 27 pass; fail: record (stale pending row)
     - `sign-off of R13 <s3_signoff.rst>`_
   * - S7
     - partition
     - whole sign-off of R13 with --record, in an export of commit 05644eb
     - met
     - 0
     - met
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 27 pass
     - `sign-off of R13 <s3_signoff.rst>`_
   * - S8
     - top
     - whole sign-off of R13 with --record, patience 3, beside S7
     - -10.4 (func SS)
     - -
     - met
     - -
     - 0 (drc pass)
     - 26 pass (sdc, exceptions, constrained, clocks, drc, mutants, lvs, ir
       among them); open: slack, electrical (22 SE pins); fail: levels (the
       partition run had judged its GDS by another path)
     - `sign-off of R13 <s3_signoff.rst>`_
   * - R16
     - top
     - routed, routed repair
     - -29.4
     - -
     - -
     - 0
     - -
     - taken back
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - R17
     - top
     - routed, routed repair with weak buffers strengthened
     - +5.7 (flow)
     - 0
     - -
     - 0
     - 0
     - commit 6db4a48
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - Q1, Q2
     - top
     - sign-off slack and electrical of R17 (Q1 on a draft)
     - -0.1, -1.4 (func SS)
     - -
     - met
     - -
     - -
     - electrical pass; slack open
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - R18
     - top
     - routed, routed repair, SLVT hold buffers
     - flat -0.4
     - -
     - -
     - 0
     - 0
     - commit 7620cbf
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - Q3
     - top
     - sign-off slack and electrical of R18
     - +0.36 (func SS)
     - 0
     - met
     - -
     - -
     - slack and electrical pass
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - R19
     - top
     - routed, routed repair on constraints read on the extraction
     - +7.6 (FF +114.4), flat +7.6
     - 0
     - +9.6 (FF), flat +8.6
     - 0
     - 0
     - commit 881e602; 98,727 cells
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - S9 to S12
     - both
     - whole sign-off runs of R18 and R19 with --record
     - -
     - -
     - -
     - -
     - -
     - stopped by a shutdown of the machine before any ended; no result
     - `routed ECO R16 to R19 <r16_top_eco.rst>`_
   * - R19 rebuilt
     - both
     - rebuilt from commit adcc277 after the build folder was lost; GDS,
       views, image
     - partition +21.6, top +7.6 (routed repair)
     - 0
     - +8.6 (part. FF), +9.6 (top FF)
     - 0
     - 0
     - same figures as R13 (partition) and R19 (top); a second build from
       faaeb6f gave the same files byte for byte
     - `sign-off of R19 <s13_signoff.rst>`_
   * - S13
     - partition
     - whole sign-off of R19 rebuilt, --record
     - +10.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 27 pass
     - `sign-off of R19 <s13_signoff.rst>`_
   * - S14
     - top
     - whole sign-off of R19 rebuilt, --record, patience 3, beside S13
     - +11.0 (func SS)
     - 0
     - +9.8 (FF)
     - -
     - 0 (drc pass)
     - 24 pass (slack, electrical, drc, lvs, ir, mutants, gatesim among
       them); error: sdc, exceptions, constrained, clocks (audit time-out);
       fail: levels (read before S13 passed)
     - `sign-off of R19 <s13_signoff.rst>`_
   * - O1
     - both, flat
     - flat timing and clocks of R19 at commit a10d1fa, func and shift at SS
       and FF
     - +7.6 (func SS), shift +62.1
     - 0
     - +8.6 (FF, func and shift)
     - -
     - -
     - all four sessions pass; worst paths of each
     - `flat timing of R19 <o1_flat_timing.rst>`_
   * - S15
     - partition
     - whole sign-off of R19 with the outline goal, --record, beside O2
     - +10.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 28 pass (goals among them)
     - `sign-off with the outline goal <s15_signoff.rst>`_
   * - O2
     - both
     - own checks and hand-off views of R19
     - flat +7.6
     - 0
     - flat +8.6 (FF)
     - -
     - -
     - own checks pass; hand-off budgets fail (554 misses)
     - `own checks and hand-off <o2_own_checks.rst>`_
   * - M1
     - partition
     - mutants only, with the partition testbench as an extra bench
     - -
     - -
     - -
     - -
     - -
     - 29 of 30 caught (mutant 8 now caught); 26 and 92 survive
     - `partition mutants <m1_mutants.rst>`_
   * - S16
     - top
     - whole sign-off of R19, --record, patience 5, after S15 passed
     - +11.0 (func SS)
     - 0
     - +9.8 (FF)
     - -
     - 0 (drc pass)
     - every judged item passes; SIGNOFF FAIL only on the five stale pending
       rows of S14 (sdc, exceptions, constrained, clocks, levels), now removed
     - `sign-off with the outline goal <s15_signoff.rst>`_
   * - E12
     - top
     - budget model, tree balanced to the partition's mean (4 threads)
     - +6.2 flow; flat -6.4
     - -
     - flat +8.6 (FF)
     - -
     - -
     - budgets kept (worst +12.1); flat shift -82.0 on a shift-only reset
       crossing
     - `spine laid out to the budgets <e12_budget_model.rst>`_
   * - E13
     - top
     - E12 with a shift pass inside the tree stage
     - -814.9 at the tree stage
     - -
     - -
     - -
     - -
     - stopped at detailed routing: reading the other mode over the first
       defined the clocks anew
     - `spine laid out to the budgets <e12_budget_model.rst>`_
   * - E14
     - top
     - budget model, the view's tree, shift pass in its own session
     - -51.0 flow
     - -
     - +9.7 (FF, flow)
     - -
     - -
     - budgets kept (worst +16.3); pix6_rst_n and AXI address outputs miss
     - `spine laid out to the budgets <e12_budget_model.rst>`_
   * - E15
     - top
     - as E12 with the shift pass and the committed split
     - -120.4 at global route
     - -
     - -
     - -
     - -
     - stopped at detailed routing, not converging (AXI address outputs)
     - `spine laid out to the budgets <e12_budget_model.rst>`_
   * - E16
     - top
     - R19 routed; the budget model in the routed repair only (4 threads)
     - -82.6 against the model
     - -
     - -65.0 against the model (SS)
     - -
     - -
     - the repair kept nothing; contract misses unchanged
     - `spine laid out to the budgets <e12_budget_model.rst>`_
   * - S17
     - partition
     - release run of R13 from a clean checkout of a151f87 (make signoff)
     - +10.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 29 checks; figures within 2% of the record
     - `release runs <s17_release.rst>`_
   * - S18
     - top
     - release run of R19 in the same make signoff, after S17 passed
     - +11.0 (func SS)
     - 0
     - +9.8 (FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 30 checks, levels and the audit included; make
       signoff 18,881 s, failing only on the hand-off budget check
     - `release runs <s17_release.rst>`_
   * - S19
     - partition
     - whole run of R13 at 2a7da91 with the budgets split by group, --record
     - +5.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 28 checks; mutants 29 of 30 with the partition bench
     - `release runs <s17_release.rst>`_
   * - S20
     - partition
     - whole run of R13 at 54d307f (split budgets), --record, -j 6, beside the rebuild of R19
     - +5.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 28 checks, 4,130 s; figures equal S19's
     - `sign-off of R20 <s20_signoff.rst>`_
   * - E17
     - top
     - R19's placement; the tree stage aims every boundary register 100 ps early as skew
     - -56.4 at global route
     - -
     - -
     - -
     - -
     - tree no longer evened out on the routes; 582 budget misses (minimum side); stopped
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E18
     - top
     - as E17, each launch register aimed by its path to the pin
     - -41.9 at global route
     - -2,009
     - -
     - -
     - -
     - 38 budget misses at global route; stopped
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E19
     - top
     - R19's tree; boundary clock gates moved up the tree on the global routes, before the repair
     - -26.5 at global route
     - -
     - -
     - -
     - -
     - 13 budget misses at global route; moved pins loaded the nets above; stopped
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E20
     - top
     - E19 with a buffer for each moved pin, after the first design repair
     - -57.4 at global route
     - -12,032
     - -
     - -
     - -
     - the captures' new hold misses made the setup repair take its steps back; stopped
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E21
     - top
     - launch groups moved only; budget model on the routes
     - -47.1 at global route
     - -
     - -
     - -
     - -
     - beat outputs over their maximum, 67 misses at global route; stopped
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E22
     - top
     - E20 with the hold of the moved groups mended at once; views on every stage
     - +6.3
     - 0
     - +9.7 (FF)
     - 0
     - -
     - 62 budget misses (worst -54.9 ps, north pixel input)
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E23
     - top
     - E22 with the budget model on the routes (PARTITION_MODEL=routing)
     - +8.7, flat +8.6
     - 0
     - +10.2 (FF), flat +8.6
     - 0
     - 0
     - budget check PASS, worst +23.7; flat met in both modes; chip skew 103.6 (SS)
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - R20
     - top
     - E23's layout, commit 9462bf3 (default flow); GDS and picture in the main checkout
     - +8.7 (FF +108.8)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 102,843 cells; hold buffers 5.11%
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - O3
     - both
     - own checks and hand-off of R20 at 9462bf3, beside S21
     - flat +8.6
     - 0
     - flat +8.6 (FF)
     - -
     - -
     - own checks pass; hand-off budgets PASS (worst +23.7); bad copy fails
     - `own checks of R20 <o3_r20_checks.rst>`_
   * - CI1
     - both
     - .ci/run at commit 42a5f03 in a fresh worktree with an empty build folder and HOME unset, at low priority beside S21
     - flow as R20
     - -
     - -
     - -
     - -
     - 19 passed, 0 failed, 4,472 s; its build gave R20's DEF and netlists of both levels byte for byte
     - `own checks of R20 <o3_r20_checks.rst>`_
   * - S21
     - top
     - whole run of R20 at 9462bf3, --record, -j 6, after S20 passed, beside O3 and CI1
     - +8.1 (func SS)
     - 0
     - +9.9 (FF)
     - -
     - 0 (drc pass)
     - SIGNOFF FAIL: 28 pass, clocks fails on port-register skew (two scan-end beat captures, -69.9 ps at SS); IR 1.96%; 8,611 s
     - `sign-off of R20 <s20_signoff.rst>`_
   * - E24
     - top
     - R20 with groups that hold a top port register moved at most 25 ps
     - -0.3 flow; flat -2.5
     - -2.5 (flat)
     - +9.6 (FF)
     - -
     - -
     - budget check PASS (worst +5.3); flat func SS misses on axi1_awaddr[31]; not committed
     - `boundary clocks and R20 <e17_boundary_clock.rst>`_
   * - E25
     - top
     - R20 with no scan chain starting or ending on a boundary register, chosen at the tree stage
     - -93.4 (final); -98.5 at global route
     - -1,965
     - +6.3 (FF)
     - 0
     - -
     - the new chain starts changed most links and every later repair; SLVT 8.5%; taken back
     - `chain ends <r21_chain_ends.rst>`_
   * - R21
     - top
     - R20 with the chain ends moved on the routed layout (commit 77623ec); GDS and picture in the main checkout
     - +5.8 (FF +108.8)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 102,694 cells; hold buffers 5.11%; three chain ends moved, 11 nets routed again
     - `chain ends <r21_chain_ends.rst>`_
   * - O4
     - both
     - own checks and hand-off of R21 (code of 77623ec)
     - flat +5.8
     - 0
     - flat +6.2 (FF)
     - -
     - -
     - own checks pass; hand-off budgets PASS (worst +9.7)
     - `chain ends <r21_chain_ends.rst>`_
   * - S22
     - partition
     - whole run at 4fa47f2 inside one clean ``make signoff`` (empty build), --record, -j 6, beside the top's flow
     - +5.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 28 checks, outline goal included; 3,261 s
     - `clean make signoff of R21 <s22_signoff.rst>`_
   * - S23
     - top
     - whole run of R21 at 4fa47f2 in the same ``make signoff``, after S22, own checks and hand-off beside it
     - +2.1 (func SS)
     - 0
     - +2.3 (FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 29 checks, clocks and levels included; port skew 23.5 ps; IR 1.96%; 7,287 s; whole make signoff 10,824 s
     - `clean make signoff of R21 <s22_signoff.rst>`_
   * - CI2
     - both
     - .ci/run at commit eb71120 in a fresh worktree with an empty build folder and HOME unset, alone on the machine
     - flow as R21
     - -
     - -
     - -
     - -
     - 19 passed, 0 failed, 3,670 s; flow gate 32 of 32 at each level; its build gave R21's DEF and netlists of both levels byte for byte
     - `clean make signoff of R21 <s22_signoff.rst>`_
   * - N1
     - top
     - the flow of R21 on the spine of commit 64e77d7 (COMMIT_PENDING, pixel FIFO handshake); every spine cell placed anew
     - -25.0 (final); sign-off slack check -22.9 (recovery), shift -30.6
     - -119.5
     - +13.3 (FF)
     - 0
     - -
     - 109,122 cells; hold buffers 6.39%; pixel trees up to ten levels, 173 to 246 ps at the tree stage
     - `repairs and R22 <r22_repairs.rst>`_
   * - E26
     - top
     - N1 with the clock trees built from BUFx8, BUFx12f and BUFx16f
     - -62.1 (final); -72.4 after the routed repair
     - -549.0
     - +6.5 (FF)
     - 0
     - -
     - 103,271 cells; hold buffers 5.18%; pixel trees 147 to 213 ps; AXI address outputs behind BUFx2 slew buffers
     - `repairs and R22 <r22_repairs.rst>`_
   * - E27
     - top
     - E26 with the buffer chains that drive the north-edge outputs brought up to a drive of 4 on the routed layout (1,889 cells)
     - +8.0 (final); sign-off slack check +5.0
     - 0
     - +7.1 (FF); sign-off +6.9
     - 0
     - 0
     - hold buffers 5.15%, SLVT 7.3%; sign-off slack 48 of 48, port registers within 14.8 ps of the mean (own reading)
     - `repairs and R22 <r22_repairs.rst>`_
   * - R22
     - top
     - E27's flow at commit b5fd34d, built by the clean ``make signoff`` below; GDS and picture from that build
     - +8.0 (FF +110.8)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 103,271 cells; E27's final DEF and netlist byte for byte; three chain ends moved, 2,535 buffers strengthened
     - `repairs and R22 <r22_repairs.rst>`_
   * - S24
     - partition
     - whole run at b5fd34d inside one clean ``make signoff`` (empty build), --record, -j 6, beside the top's flow
     - +5.3 (func SS)
     - 0
     - +3.9 (shift FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 28 checks, outline goal included; SRAM-pin paths +52.3 setup, +16.7 hold; 3,338 s
     - `clean make signoff of R22 <s24_signoff.rst>`_
   * - S25
     - top
     - whole run of R22 at b5fd34d in the same ``make signoff``, after S24, own checks and hand-off beside it
     - +5.0 (func SS)
     - 0
     - +6.9 (FF)
     - -
     - 0 (drc pass)
     - SIGNOFF PASS, 29 checks, clocks and levels included; port skew 20.4 ps; IR 1.96%; survivors 2, 23, 90; 8,345 s; whole make signoff 11,911 s
     - `clean make signoff of R22 <s24_signoff.rst>`_
   * - O5
     - both
     - own checks and hand-off of R22 in the same ``make signoff``
     - flat +8.0
     - 0
     - flat +6.8 (FF)
     - -
     - -
     - own checks pass; hand-off budgets PASS (worst +21.8); chip skew 90.5 ps at SS
     - `clean make signoff of R22 <s24_signoff.rst>`_
   * - CI3
     - both
     - .ci/run at commit fc8e651 in a fresh worktree with an empty build folder and HOME unset, beside S25
     - flow as R22
     - -
     - -
     - -
     - -
     - 19 passed, 1 failed: scan-sim-bad found value chain 0 beyond its damage; mended in 2f4372e
     - `clean make signoff of R22 <s24_signoff.rst>`_
   * - CI4
     - both
     - .ci/run at commit 2f4372e in a fresh worktree with an empty build folder and HOME unset, beside the end of S25
     - flow as R22
     - -
     - -
     - -
     - -
     - 20 passed, 0 failed, 4,738 s; flow gate 32 of 32 at each level; its build gave R22's DEF and netlists byte for byte
     - `clean make signoff of R22 <s24_signoff.rst>`_

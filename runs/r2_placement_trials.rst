R2 and R3: first placements at 689.6 ps
=======================================

Both levels were taken through floorplan, scan flop swap, chain stitching and
placement at the real clock, with OCV derates and uncertainty in, from the RTL
of commit c8fa5be.

R2, partition. Timing-driven global placement ran its own repair, which chained
165 buffers, 77 deep, on the tile reader's half select (``read_select``), a net
that fans out to 512 selection gates in front of the staging flops. The worst
path was -722 ps. The placer now only weights nets by slack, and the repair
steps after placement do the buffering, with long wires cut at 80 um. That gave
-37 ps.

Two more causes were found in the picture and the paths. Cells were placed in the
14 um pin channels between facing banks, so placement blockages now cover the
channels and the macro halos, and a second ``repair_design`` runs after
legalization. Running the 80 um wire cut again in that second pass made timing
worse (-494 ps), so the second pass uses plain ``repair_design``. Higher
synthesis effort also took the synthesizer's estimate from -209 ps to -135 ps.

R3 is the result:

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT share
     - global route
   * - partition
     - -6.4
     - -13.6
     - 64%
     - 7.5%
     - 19.6% used, no overflow
   * - top
     - +10.0
     - 0
     - spine 67%
     - 4.8%
     - 14.3% used, no overflow

The partition's worst path runs in a lane, from ``measure_pixel_late`` to the
median predictor's residual, 25 cells deep with a ripple of 11 full adders. The
top's worst path is the address unit's 40-bit payload address add. Both are
within the 35 ps that the placement stage allows. Hold is shown with ideal
clocks only, and no clock tree, routing or parasitics exist yet at this stage.

Not checked in these runs: clock tree, hold after the tree, routing, IR drop,
and any sign-off check beyond the constraint checks of the early run.

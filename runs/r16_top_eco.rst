R16 to R19: the top's last misses, by a routed ECO
==================================================

Sign-off of the R13 layout (S4, S5, S8) left the top with two setup misses and
22 slew misses, all where the flow's own figures passed:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 22 pins over; worst
                      u_writer1.g_partition[0].u_fifo.g_beat[6].u_gate.u_icg/SE 0.3672 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.010449 ns (at least 0), cmd_data[1] to
                      u_command.command_word[1]$_DFF_P_/D; 2 of 75690 endpoints miss, by 0.01836 ns in all

The second miss was ``axi0_bresp[0]`` into the write response register
(-7.9 ps). Every run below keeps the partition of R13 and starts the top from
the commit named in its row of the table of runs.

R16: a placement band for the port-capture registers (taken back)
------------------------------------------------------------------

A probe of the R13 database found the 36 command-word registers up to 215 um
from the ``cmd_data`` pins, and the response registers up to 231 um from theirs,
each behind BUFx2 slew buffers driving 13 to 19 fF. R16 kept the 43 registers
that capture ``cmd_*`` and the AXI response ports in a placement region 20 to
45 um below the north edge, and strengthened the test trees after the clock
tree. The command paths improved, but the layout around them changed: the
routed top came out at -29.4 ps at SS, on ``axi0_wready`` into the write-data
registers and on ``pix7_rst_n`` into its read-side synchronizer, whose pixel
tree had grown 50 ps deeper. R16 was taken back; nothing of it is committed.

R17: strengthening the weak buffers on the routed layout
---------------------------------------------------------

R17 keeps R13's placement and routing and adds a step to the top's routed
repair stage (``flow/top/eco_fixes.tcl``, commit 6db4a48): every buffer and
inverter below a drive of 4 on the ``scan_en`` and ``test_mode`` trees (411)
and in the combinational fan-out of the ``cmd_*`` and ``axi*`` inputs (112, hold
buffers left as they are) is swapped to its drive-4 twin, legalized and routed
again before the routed repair. In the flow, the command paths went from +6.2
to +33.8 ps and the response paths from +3.9 to +50 ps. A sign-off run of
slack and electrical alone on it (Q2; Q1 was the same on an uncommitted draft
of R17 whose repair ended slightly differently) passed every slew item and left
one setup miss:

.. code-block:: text

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row twe_top:electrical:slew/*
   OPEN  slack        fail setup/func/SS: -0.001409 ns (at least 0), axi0_wready to
                      u_writer0.u_manager.axi_wdata[52]$_DFFE_PP_/D; 1 of 75690 endpoints miss

The same commit makes the routed repair stage's reports read the extraction
back as SPEF; before, they showed the global-route estimate (R13's "before"
report read +30.5 ps where the repair's own extraction read -7.9 ps).

R18: hold buffers on near-critical endpoints
--------------------------------------------

The missing write-data register took its D through a BUFx2 hold buffer of 31 ps
while it had 45 ps of hold slack. After the routed repair, the top's step now
moves the hold buffers in front of D on each endpoint within 10 ps of missing
setup to the SLVT twin (same footprint, no routing) where the endpoint keeps its
hold margin plus 20 ps: 36 buffers (commit 7620cbf). A sign-off run of slack
and electrical on R18 (Q3) passed both, setup at +0.36 ps at SS, and S10 is
the whole run of R18.

The project's flat timing (``make flat-timing``) failed R18 by 0.4 ps at SS on
``axi1_wready`` into writer 1's write-data register 83, whose D comes straight
from its load mux on a path that is SLVT throughout.

R19: constraints read on the extraction, and later clock leaves
----------------------------------------------------------------

Port budgets count from the registers' mean clock arrival, and the SDC picks
the pin that stands for it from the timing that is loaded when it is read. The
routed repair stage read the SDC at its start, on the global-route estimate,
and that choice put the core's port paths about 8 ps better than the
extraction does: register 83 read +6.2 ps in the stage, -1.9 ps with the
constraints read again on the same extraction, -0.4 ps flat and +0.0 ps in
sign-off. The gap between the flow's +6.0 ps and sign-off's -10.4 ps on R13's
``cmd_data[1]`` path is of the same kind. The top's step now reads the
constraints again on its extraction before the routed repair, which starts
there at -10.4 ps and ends at +7.6 ps at SS (commit 881e602).

A last step moves the LVT leaf clock buffer of a port-capture register still
within 3 ps of missing setup to RVT, where the leaf's other registers keep
10 ps of output setup slack and their hold margin plus 4 ps. On R18 a probe
of it moved nine leaves and took register 83 from -1.9 to +11.0 ps. On R19 no
endpoint was left within 3 ps, so it moved none.

.. code-block:: text

   twe_top after eco_fixes, func mode
   SS  setup WNS   -10.36 ps   hold WNS    26.46 ps
   twe_top after eco, func mode
   SS  setup WNS     7.64 ps   hold WNS    26.46 ps
   FF  setup WNS   114.37 ps   hold WNS     9.58 ps
   all corners: setup TNS 0.0 ps, hold TNS 0.0 ps

The final stage's report, which still reads the SDC before the extraction,
gives +2.94 ps at SS. Flat timing of R19 meets every mode and corner: setup
+7.6 ps at SS in func, hold +8.6 ps at FF.

The whole top sign-off of R19 (S14, see the sign-off of R19) passed slack at
+11.0 ps at SS and electrical with no slew over its limit.

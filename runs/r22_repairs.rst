N1, E26, E27 and R22: the spine laid out again after two RTL repairs
====================================================================

Commit 64e77d7 changed the spine's RTL twice: each address unit keeps a
pending bit per context, read as COMMIT_PENDING, and each pixel FIFO's write
side opens on the first acknowledge after its release. The partition's RTL did
not change, so the partition stays R13. The spine's synthesized netlist grew
from 74,872 to 75,271 cells, and since placement starts from the netlist, every
cell of the spine was placed anew. Every run below is a whole top flow at 8
threads, in a build of its own, from the same synthesis and the same partition
views.

N1: the R21 flow on the new netlist
-----------------------------------

The flow of R21, unchanged, missed at SS in func:

.. code-block:: text

   twe_top after final, func mode
   SS  setup WNS   -24.97 ps   hold WNS    37.53 ps
   FF  setup WNS    87.77 ps   hold WNS    13.32 ps
   all corners: setup TNS -119.5 ps, hold TNS 0.0 ps

Six endpoints missed. Three were ``pixN_rst_n`` into the read side's reset
synchronizer of ports 4 and 6 (worst -25.0 ps), whose recovery has one core
period from the pixel registers' mean arrival plus the 445 ps port budget. The
tree builder had made the pixel trees up to ten levels deep, with chains of
single-fanout buffers, at 173 to 246 ps of latency at the tree stage; R21's
were six levels and 149 to 199 ps. The other three were AXI data outputs and
``axi1_wready`` (worst -17.7 ps), through BUFx2 slew buffers of 115 ps. A
sign-off slack run of N1 (``signoff run --only slack,clocks``, stopped in the
constraint audit after the slack check had reported) agreed on the reset
paths, -22.9 ps on four endpoints, found the AXI paths met, and found shift
setup 30.6 ps short on eight paths from ``u_reset_control.fifo_core_rst_n``
into a pixel FIFO's write pointer (the reset bypass that only shift times).

E26: clock trees from BUFx8 up
------------------------------

With BUFx4 taken out of the tree builder's buffer list, the pixel trees came
out at 147 to 213 ps at the tree stage and the spine's tree about 30 ps
earlier (162 to 505 ps against 193 to 535 ps). The reset paths met with 20.0 ps
to spare, and hold repair took fewer buffers (15,901 against 20,106). The AXI
address outputs now missed by up to 72.4 ps, each through an inverter and two
BUFx2 slew buffers of 83 to 115 ps that the routed repair had left in place:

.. code-block:: text

   u_writer0.u_manager.address_q[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   71.6
   _075790_/Y (INVx2_ASAP7_75t_SL)                                          57.5
   load_slew26285/Y (BUFx2_ASAP7_75t_L)                                     92.0
   load_slew62033/Y (BUFx2_ASAP7_75t_R)                                    104.6
   output24096/Y (BUFx3_ASAP7_75t_SL)                                       49.4
   slack (VIOLATED)                                                        -72.4

E27: stronger drivers on the output paths
-----------------------------------------

The top's routed-layout fix stage already brings the weak buffers behind the
north-edge inputs up to a drive of 4. It now does the same for every buffer
and inverter below drive 4 in the chains that drive the ``axi*``, ``cmd_*``
and ``rsp_*`` outputs (1,889 cells), from E26's routed database.

==========================  ==============  ==============  ==============
top, func                   N1              E26             E27
==========================  ==============  ==============  ==============
global route, SS setup      -80.6 ps        -86.4 ps        -86.4 ps
routed repair, SS setup     -25.0 ps        -72.4 ps        +7.9 ps
final, SS setup             -25.0 ps        -62.1 ps        +8.0 ps
final, FF hold              +13.3 ps        +6.5 ps         +7.1 ps
setup TNS                   -119.5 ps       -549.0 ps       0
standard cells              109,122         103,271         103,271
hold buffers (cell area)    6.39%           5.18%           5.15%
SLVT cells                  12.0%           7.8%            7.3%
==========================  ==============  ==============  ==============

Sign-off's slack check on E27 passed all 48 items: setup +5.0 ps at SS and
hold +6.9 ps at FF in func, shift setup +72.5 ps at SS and hold +6.9 ps at FF.
Its run was stopped in the constraint audit, so its ``clocks`` check did not
report. In the project's own reading of the routed layout (the layout tool on the
extracted database, at SS, with the arrival procedure of the constraints), the
worst clk port register was 14.8 ps from the mean (``axi0_awaddr[26]``, 1,462
port registers), and the worst pixel port register 8.1 ps (``pix5_data[15]``).

R22: the layout of record
-------------------------

Commit b5fd34d holds the flow of E27, and the clean ``make signoff`` at that
commit (S24 and S25, in ``runs/s24_signoff.rst``) built R22 from an empty
build folder: its final DEF and netlist of the top equal E27's byte for byte.
In the routed-layout fix stage three scan chain ends moved off boundary
registers (the first flop of ``scan_in[2]`` and the last of ``scan_in[1]``
and ``scan_in[3]``), 2,535 weak buffers and inverters were strengthened (520
on the test trees, 126 on the input paths, 1,889 on the output paths), the
legalizer moved 210 cells by up to 7.7 um, and the incremental route wired
4,355 nets again. After the routed repair, 147 hold buffers on near-critical
endpoints moved to SLVT. The repair of the shift paths on the placed tree
(``TOP_SHIFT_REPAIR=1``) was not needed, since E27's sign-off slack check met
shift, and stays off. Sign-off of R22: top setup +5.0 ps at SS and hold
+6.9 ps at FF, the ``pixN_rst_n`` recovery +19.4 ps, shift setup +72.5 ps
(S25).

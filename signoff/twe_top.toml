include = "signoff/twe_top.limits.toml"
design = "design.json"
# The constraint audit at the top traces every one of its ports before and
# after the exceptions; at this size that takes longer than one time-out. At
# patience 3 (180 minutes) the func/SS audit finished in S8 but not in S14,
# where a partition run and a flow build shared the machine.
patience = 5

# The build folders of both levels; a run on a saved copy sets them with -D.
[vars]
top = "build/flow/twe_top"
part = "build/flow/twe_partition"

[files]
synth = "$top/1_synth.v"
def = "$top/9_final.def"
gds = "$top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_top.sdc"]

# Scan ports carry data only in shift, under the specification's 2.0 ns budget.
# In func they keep a token external delay of 50 ps, so their paths are still
# timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "twe_partition"
lef = "$part/abstract/twe_partition.lef"
gds = "$part/9_final.gds"
lib = { slow = "$part/abstract/twe_partition_SS.lib", typical = "$part/abstract/twe_partition_TT.lib", fast = "$part/abstract/twe_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the spine's own chains are stitched after placement; the RTL ties their scan_out bits low"

[[allow]]
what = "constant_output"
names = ["axi0_awaddr[0]", "axi0_awaddr[1]", "axi0_awaddr[2]", "axi0_awaddr[3]", "axi0_awaddr[4]", "axi0_awlen[2]", "axi0_awlen[3]", "axi0_awlen[4]", "axi0_awlen[5]", "axi0_awlen[6]", "axi0_awlen[7]", "axi0_awsize", "axi0_awburst", "axi0_awid[2]", "axi0_awid[3]", "axi1_awaddr[0]", "axi1_awaddr[1]", "axi1_awaddr[2]", "axi1_awaddr[3]", "axi1_awaddr[4]", "axi1_awlen[2]", "axi1_awlen[3]", "axi1_awlen[4]", "axi1_awlen[5]", "axi1_awlen[6]", "axi1_awlen[7]", "axi1_awsize", "axi1_awburst", "axi1_awid[2]", "axi1_awid[3]"]
reason = "AXI fields that the interface specification fixes: 32-byte aligned addresses, bursts of at most four beats, 32-byte beats, INCR bursts, and IDs 0 to 3 on manager 0 and 4 to 7 on manager 1"

[[allow]]
what = "unread_input"
names = ["axi0_bid[2]", "axi0_bid[3]", "axi1_bid[2]", "axi1_bid[3]"]
reason = "a manager's responses carry the IDs of its own four ports, which bits 1 and 0 tell apart"

# Clock-domain crossings of the pixel FIFOs and the resets
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_fifo.read_live", "g_port[*].u_fifo.write_gray"]
reason = "the Gray write pointer into clk, and the read side's out-of-reset acknowledge into the pixel domain"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_fifo.g_entry[*].entry_word"]
reason = "FIFO words, read into clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_sync.stage1", "u_reset_control.u_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts at once into the core reset synchronizer and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.fifo_core_rst_n"]
to = ["g_port[*].u_fifo.u_write_reset.stage1", "g_port[*].u_fifo.u_write_reset.stage2"]
modes = ["func"]
reason = "the FIFOs' registered copy of the core reset asserts at once into each FIFO's pixel-side synchronizer and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["pix*_rst_n"]
to = ["g_port[*].u_fifo.u_read_reset.stage1", "g_port[*].u_fifo.u_read_reset.stage2", "g_port[*].u_fifo.u_write_reset.stage1", "g_port[*].u_fifo.u_write_reset.stage2"]
modes = ["func"]
reason = "a pixel reset asserts at once into both synchronizers of its FIFO and is released through two stages in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_control.command_rst_n", "u_reset_control.core_rst_n", "u_reset_control.writer_rst_n", "u_reset_control.fifo_core_rst_n"]
modes = ["func"]
reason = "assertion path only: the core synchronizer's last stage clears at once and these registered copies of it follow on the next clk edge; release reaches them only through the two synchronizer stages"


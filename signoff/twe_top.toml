include = "signoff/twe_top.limits.toml"
design = "design.json"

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
# In func they keep a zero external delay, so their paths are still timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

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

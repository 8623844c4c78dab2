include = "signoff/twe_partition.limits.toml"
design = "designs/twe_partition.json"

# The build folder of the level; a run on a saved copy sets it with -D.
[vars]
part = "build/flow/twe_partition"

[files]
synth = "$part/1_synth.v"
def = "$part/9_final.def"
gds = "$part/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_partition.sdc", "constraints/twe_partition_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_partition.sdc", "constraints/twe_partition_budgets.sdc"]

# Port budgets from the spine floorplan: each crossing is one flop to one flop,
# split evenly, so the spine side keeps 330 ps for its clock-to-output, port
# buffer, up to 60 um of wire and half the skew between levels.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Budgets by pin group, as constraints/twe_partition_budgets.sdc sets them:
# a split that the routed partition meets and that the top's budget model lays
# the spine out to
[[timing.port]]
name = ["in0_*", "in1_*"]
modes = ["func"]
input_ns = [0.0, 0.335]

[[timing.port]]
name = ["tile_credit", "beat_credit"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [-0.015, 0.330]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "tile_*"
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "beat_*"
modes = ["func"]
output_ns = [-0.025, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.395]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "beat_*"
modes = ["shift"]
output_ns = [-0.025, 2.0]

# the spine's boundary flops drive and load every pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# A reset of the spine reaches the south partitions one cycle after their
# pixel inputs have gone quiet, so the top-level bench can never meet a
# partition reset with line counts still in flight at partition 0. This bench
# drives the partition's own pins to do so.
[[extra_bench]]
top = "twe_partition_tb"
files = ["tb/twe_partition_tb.sv"]
plusargs = ["+test=counter_reset +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset is a registered synchronous input with no synchronizer to bypass, so test_mode has no load inside; the pin stays for the boundary that the interface specification gives"

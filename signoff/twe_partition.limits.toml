# Attock-TWE partition (twe_partition): limits from the specification
kind = "block"
kit = "asap7"
cells = 132000                 # twice the planned 66,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# core clock, 1.45 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# partition outline frozen with the RTL: 285.120 x 190.080 um, 66% utilization at 1.5 to 1
[[goal]]
figure = "die_area_um2"
min = 54195.0
max = 54196.5

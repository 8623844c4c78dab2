# Attock-TWE spine level (twe_top): limits from the specification
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000 cells of the spine's own logic

[limits]
ir_drop_pct = 2.0              # the spine level's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.6896          # crossings and asynchronous inputs, one core period

# core clock, 1.45 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

# pixel port clocks, 900 MHz, asynchronous to each other and to clk
[[timing.clock]]
name = "pix*_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# pixel ports
[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 0.445]

# AXI managers
[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# command and response streams
[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput with every pixel port at full rate
[[goal]]
figure = "bench_pixels_per_cycle"
min = 18.0

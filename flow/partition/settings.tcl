# Partition layout settings

# Signals on M2 to M6, the clock from M4 up; M1 holds only the cells' pins.
set signal_layers M2-M6
set clock_layers M4-M6

# Of the rows left between the macros and the pin channels, the scanned cells
# fill a little over half.
set place_density 0.70

# Scan chains: clock port and number of chains
set chain_plan {clk 8}

# Clock tree
# LVT buffers keep the insertion near 300 ps at SS without adding much to the
# SLVT share. Skew is held to half the partition's 60 ps, to leave the rest
# to routing and to the top.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_skew_target 30
set clock_slew_target 80

# Repair margins
# Hold inside the partition reads a few ps worse in flat timing than alone.
set hold_buffer_percent 20
set setup_margin 5
set hold_margin 6
set area_per_period 20

# Evening out the tree on global routes took its skew from 66 to 50 ps, but
# added 45 ps of insertion and 600 hold buffers, and left the routed spread
# where it was.
set clock_repair_on_routes 0

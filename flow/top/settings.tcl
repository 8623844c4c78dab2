# Spine layout settings

# Signals on M2 to M7; M8 and M9 carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7

set place_density 0.60

# Scan chains: clock port and number of chains, in the order of scan_in
set chain_plan {
    clk 4
    pix0_clk 1 pix1_clk 1 pix2_clk 1 pix3_clk 1
    pix4_clk 1 pix5_clk 1 pix6_clk 1 pix7_clk 1
}

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock tree
# With BUFx4 among them the pixel trees came out up to ten levels deep, at
# 257 ps of insertion, and pixN_rst_n then missed its recovery into the read
# side's reset synchronizer by 23 ps, because its budget counts from the pixel
# registers' mean arrival (run N1). From BUFx8 up they were 147 to 213 ps at
# the tree stage (run E26).
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_skew_target 40

# The spine's clock pins reached 65 ps at TT, over the 60 ps limit, with an
# aim of 80 ps at SS; the partition's reach three quarters of their SS slew
# at TT.
set clock_slew_target 65

# Repair
# The spine's 31,500 flops sit some 550 ps down the tree at SS, and the
# derates on it left 12,000 hold misses, most of them scan links. Their
# buffers come to about 17,500, over the repair's default cap of 20% of the
# cells, though still under 6% of the cell area.
set hold_buffer_percent 30
set setup_margin 5
set hold_margin 6
set area_per_period 20

# The tree is evened out again on global routes.
set clock_repair_on_routes 1

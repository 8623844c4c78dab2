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

# Partition layout settings

# Signals on M2 to M6, the clock from M4 up; M1 holds only the cells' pins.
set signal_layers M2-M6
set clock_layers M4-M6

# Of the rows left between the macros and the pin channels, the scanned cells
# fill a little over half.
set place_density 0.70

# Scan chains: clock port and number of chains
set chain_plan {clk 8}

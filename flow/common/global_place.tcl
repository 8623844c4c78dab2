# Timing-driven global placement and repair

source flow/common/views.tcl

open_stage 3_scan
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform's clock wire figure (51 ohm/um) is M2's; the tree will run on M5.
set_wire_rc -clock -layer M5

# The placer weights nets by slack but leaves the netlist alone. Its own
# repair passes run while cells still overlap, and on the partition they
# chained 165 buffers, 77 deep, on the half select that fans out to 512 gates
# of the bank read, which no later repair took apart.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

source flow/common/scan_stitch.tcl

# Port buffers and electrical repair
# Case analysis hides scan_en and test_mode from buffering, so it is lifted
# while their trees are built and then put back as func mode has it. Wires are
# cut at 80 um, since the half select and the read data cross the whole bank
# row and a long unbuffered wire meets the slew limit at its driver only.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 80
set_case_analysis 0 $test_ports

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup

save_stage 4_gplace

# Detailed placement and a second setup repair on legal places

source flow/common/views.tcl

open_stage 4_gplace
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

detailed_placement

# Setup repair moves cells along late paths without regard to blockages, and
# legalization took some of them 85 um out of the pin channels. A second round
# on legal places repairs what that cost, and the slew limits are checked
# again behind it.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_place

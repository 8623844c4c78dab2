# Spine fixes on the routed layout, ahead of the routed repair
# The weak buffers that sign-off found on the test trees and north-edge input
# paths (see test_trees.tcl) are strengthened, the cells legalized, and the
# nets that changed routed again.

source $level_dir/test_trees.tcl

lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental
set fixed 0
incr fixed [strengthen "test trees" [weak_buffers {scan_en test_mode} 0]]
incr fixed [strengthen "north-edge input paths" [weak_buffers [port_names {cmd_* axi*}] 1]]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report_dir/${level}_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
read_extraction 8_eco_fixes
report_stage eco_fixes {SS FF}

# Detailed routing and antenna repair

source flow/common/views.tcl

open_stage_corners 7_groute {SS FF}
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/${level}_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing there,
# but stays for a kit that has them.
set antennas [check_antennas -report_file $report_dir/${level}_route_antenna.txt]
if {$antennas > 0 && $antenna_diode ne ""} {
    repair_antennas $antenna_diode
    detailed_route -output_drc $report_dir/${level}_route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Hold on extracted wires
# Hold at partition inputs moved by up to 20 ps between the global route
# estimate and extraction, since both the reference clock pin and the capture
# flops shift. One round of hold repair on the extracted wires, with an ECO
# route, mends what is left.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route_first.spef
read_spef $build_dir/8_route_first.spef
report_stage route_first {SS FF}
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/${level}_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage 8_route

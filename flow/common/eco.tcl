# Last repair on the routed database
# Detailed routing cost the top 10 ps of setup against the global-route
# estimate (run R12). This stage repairs on extracted parasitics, routes the
# changed nets again and keeps a round only if it gains.

source flow/common/views.tcl

open_stage_corners 8_route {SS FF}
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_tree_constraints

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_before {SS FF}

unset_dont_use $hold_cells
hook routed_repair
set_dont_use $hold_cells

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco {SS FF}

save_stage 8_eco

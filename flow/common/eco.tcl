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

# Timing sees an extraction only once it is read back as SPEF.
proc read_extraction {name} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

read_extraction 8_eco_before
report_stage eco_before {SS FF}

# A level's own fixes on the routed layout, where it has any
if {[file exists $level_dir/eco_fixes.tcl]} {
    source $level_dir/eco_fixes.tcl
}

unset_dont_use $hold_cells
hook routed_repair
set_dont_use $hold_cells

read_extraction 8_eco
# A level's own last step on the repaired layout, where it has one
if {[info procs after_routed_repair] ne ""} {
    after_routed_repair
}
report_stage eco {SS FF}

save_stage 8_eco

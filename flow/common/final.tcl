# Filler cells, extraction and the final reports

source flow/common/views.tcl

open_stage_corners 8_eco {SS FF}
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 9_final

# The constraints are read on the extraction, and the extraction once more
# after the SDC's set_load: the top's port budgets take their reference pin
# from the timing loaded when the SDC is read, as in the routed repair stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
read_spef $build_dir/9_final.spef
read_tree_constraints
read_spef $build_dir/9_final.spef
report_stage final {SS FF}
report_clock_groups $report_dir/${level}_final_clock.txt
write_verilog $build_dir/9_final.v

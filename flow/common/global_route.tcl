# Global routing and repair on the routed wires

source flow/common/views.tcl

open_stage_corners 6_cts {SS FF}
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_tree_constraints

tee -file $report_dir/${level}_groute_log.txt -quiet {
    global_route -congestion_report_file $report_dir/${level}_groute_congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_clock_groups $report_dir/${level}_groute_clock_before_repair.txt
hook after_global_route
report_stage groute_before_repair {SS FF}

# Repair
global_route -start_incremental
hook before_repair
repair_design
# A level's own clock changes on the repaired global routes, where it has any
if {[file exists $level_dir/groute_clock.tcl]} {
    source $level_dir/groute_clock.tcl
    estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute {SS FF}
report_clock_groups $report_dir/${level}_groute_clock.txt
check_antennas -report_file $report_dir/${level}_groute_antenna.txt

save_stage 7_groute

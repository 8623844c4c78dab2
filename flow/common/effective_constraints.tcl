# The level's constraints in one mode as the timer holds them on the routed
# layout, with the budgets' reference pins resolved at SS and FF together

source flow/common/views.tcl

set mode $::env(SDC_MODE)
set out_file $::env(SDC_OUT)
file mkdir [file dirname $out_file]

read_corner_views {SS FF}
read_db $build_dir/9_final.odb
read_spef $build_dir/9_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$level.sdc
# The partition's sign-off reads its budgets by pin group after its own file.
if {$level eq "twe_partition"} {
    read_sdc constraints/twe_partition_budgets.sdc
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

write_sdc -digits 3 $out_file

# Partition views for the top: abstract LEF and one timing model a corner
# Each corner runs in a session of its own, because with several corners loaded
# every model took the slow clock-to-output. The SDC is read without its port
# drivers, which the model would otherwise count into every arc.

source flow/common/views.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

read_db $build_dir/5_place.odb
read_timing_views $corner
set ::skip_port_drivers 1
read_constraints
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name twe_partition_$corner -cell_name twe_partition $view_dir/twe_partition_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/twe_partition.lef
}

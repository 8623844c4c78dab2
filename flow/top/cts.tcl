# Spine clock tree, balanced to the partitions' own insertion, and repair

source flow/common/views.tcl

open_stage_corners 5_place {SS FF}
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Port registers a little late
# Sign-off holds every register on a port path to within 30 ps of its clock's
# mean arrival, and the routed trees brought the north-edge AXI and command
# registers in up to 29 ps early (run R7). The clk registers that capture
# from an input port are aimed 8 ps after the rest of the tree. At 15 ps their
# short internal paths needed hold buffers in front of D, on the port path
# (run R8).
source $level_dir/port_registers.tcl
set port_latency 8.0
dict for {pin role} [port_registers {[acr]*}] {
    if {$role eq "capture"} {
        set_clock_latency $port_latency [get_pins $pin]
    }
}

# The trunk runs from the north-edge pin down the spine. The partitions' clock
# pins are sinks whose views give the tree below them (max_clock_tree_path),
# so the builder reaches them that much earlier than the spine's flops.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[hook cts_options]
detailed_placement
source flow/common/scan_reorder.tcl

read_tree_constraints

estimate_parasitics -placement
report_clock_groups $report_dir/${level}_cts_clock.txt

# Repair
hook before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts {SS FF}
report_clock_groups $report_dir/${level}_cts_clock_repaired.txt

save_stage 6_cts

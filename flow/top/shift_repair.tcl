# Shift-only paths on the built tree
# With test_mode high, the reset bypass joins clk registers to pixel registers
# directly, and those paths carry the crossing bounds of the top's constraints
# in shift only. Every other repair sees func, so this session reads the shift
# constraints alone and repairs setup on the placed tree (run E12: -82 ps in
# flat shift timing at SS, from u_reset_control to a pixel FIFO). The
# constraints of one mode are read once a session: reading the other mode over
# them defines the clocks anew and drops the exceptions that name them.

source flow/common/views.tcl

read_corner_views {SS FF}
read_db $build_dir/6_cts.odb
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
source $level_dir/tree_margins.tcl
estimate_parasitics -placement

proc shift_summary {name} {
    global report_dir level
    set out [open $report_dir/${level}_${name}.txt w]
    puts $out "$level $name, shift mode"
    foreach corner {SS FF} {
        puts $out [format "%-3s setup WNS %8s ps   hold WNS %8s ps" $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    close $out
}

shift_summary cts_shift_before
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_summary cts_shift

save_stage 6_cts

# laypnr's own options and steps, called from the layout scripts by hook NAME

# The tree builder spends skew on data paths unless -max_skew bounds it.
# Pin latencies that a level's script sets ahead of the tree are built as
# real skew (-latency_as_skew) rather than timed as ideal.
proc hook_cts_options {} {
    list -max_skew $::clock_skew_target -max_slew $::clock_slew_target -latency_as_skew
}


# The lanes' adder paths missed by 8% of the period after the tree, and the
# repair reported that it stopped where 1% of period cost 1.4% of area. Area
# is cheap in these rows, so it is priced lower.
proc hook_before_repair {} {
    set_opt_config -area_per_period $::area_per_period
}

# On global routes the top's flops spread over 58 ps at SS, against 23 ps on
# the placement estimate, and hold repair then took 25,000 more buffers. The
# tree is evened out on the routes before any repair, where the level's
# settings ask for it.
proc hook_after_global_route {} {
    if {!$::clock_repair_on_routes} {
        return
    }
    repair_clock_tree -max_skew $::clock_skew_target -max_slew $::clock_slew_target
    estimate_parasitics -global_routing
}


# Routed repair: repair on extracted parasitics, routing the changed nets
# again round by round, with the level's margins.
proc hook_routed_repair {} {
    lassign [split $::signal_layers -] bottom top
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

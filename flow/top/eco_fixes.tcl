# Spine fixes on the routed layout, ahead of the routed repair
# The weak buffers that sign-off found on the test trees and north-edge input
# paths (see test_trees.tcl) are strengthened, the cells legalized, and the
# nets that changed routed again.

source $level_dir/test_trees.tcl

lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental
set fixed 0
incr fixed [strengthen "test trees" [weak_buffers {scan_en test_mode} 0]]
incr fixed [strengthen "north-edge input paths" [weak_buffers [port_names {cmd_* axi*}] 1]]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report_dir/${level}_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
read_extraction 8_eco_fixes
report_stage eco_fixes {SS FF}

# Hold buffers on the slowest endpoints, after the routed repair
# In a sign-off slack run of the R17 layout the one setup miss (-1.4 ps) was
# axi0_wready into a write-data register whose D is fed through a BUFx2 hold
# buffer (31 ps at SS), while that endpoint had 45 ps of hold slack. On each
# endpoint within 10 ps of missing setup, the hold buffers in front of D are
# moved to the fastest threshold, which has the same footprint and needs no
# routing, where the endpoint keeps at least 20 ps more hold slack than the
# level's hold margin, more than such a buffer's whole delay at FF.
proc after_routed_repair {} {
    global hold_margin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
        set pin [$path pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_min] < $hold_margin + 20.0} continue
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![string match hold* [$inst getName]] ||
                ![regexp {^(BUFx\d+f?|HB\d+xp\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> cell]} break
            $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
            incr swapped
            set input [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
            set net [$input getNet]
        }
    }
    puts "hold buffers moved to the fastest threshold on near-critical endpoints: $swapped"
}

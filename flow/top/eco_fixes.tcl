# Spine fixes on the routed layout, ahead of the routed repair
# Scan chain ends move off the boundary registers (scan_ends.tcl). The weak
# buffers that sign-off found on the test trees and north-edge port paths
# (see test_trees.tcl) are strengthened, the cells legalized, and the nets
# that changed routed again.

source $level_dir/test_trees.tcl
source $level_dir/boundary_registers.tcl
source $level_dir/scan_ends.tcl

lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental
set report [open $report_dir/${level}_scan_ends.txt w]
set moved [move_chain_ends [boundary_registers] $report]
close $report
puts "scan chain ends moved off boundary registers: $moved"
set fixed 0
incr fixed [strengthen "test trees" [weak_buffers {scan_en test_mode} 0]]
incr fixed [strengthen "north-edge input paths" [weak_buffers [port_names {cmd_* axi*}] 1]]
incr fixed [strengthen "north-edge output paths" [weak_drivers [port_names {cmd_* rsp_* axi*} OUTPUT]]]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report_dir/${level}_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
read_extraction 8_eco_fixes

# Port budgets count from the registers' mean clock arrival, and the SDC picks
# the pin that stands for it from the timing loaded when it is read. Read at
# the stage's start, that was the global-route estimate, which put the clk
# port paths about 8 ps better than the extraction does (run R18, write-data
# register 83 of writer 1: +6.2 ps against -1.9 ps, sign-off +0.0 ps). The
# constraints are read again on the extraction, and the extraction once more
# after the SDC's set_load, so that the routed repair and the steps after it
# judge the port paths as sign-off does.
read_tree_constraints
read_spef $build_dir/8_eco_fixes.spef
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
    later_clock_leaves
}

# Clock leaves of the slowest port-capture endpoints, after the hold buffers
# In the project's flat timing of run R18 the one miss (-0.4 ps) was
# axi1_wready into a write-data register whose D is driven straight by its
# load mux, every cell on the path already SLVT. Such a register sits near the
# clock pin on the north edge and is clocked before the tree's mean. Where an
# endpoint within 3 ps of missing setup has at least 15 ps more hold slack than
# the level's margin, its LVT leaf clock buffer moves to RVT (same footprint,
# no routing), a few ps later for all the leaf's registers, provided every
# register on that leaf still has 10 ps of setup slack on its outputs and the
# hold margin plus 4 ps on its other inputs (an RVT leaf buffer is 2 to 4 ps
# slower at FF; with 15 ps asked, scan-in hold of 10 ps on the write-data
# registers barred every leaf).
proc later_clock_leaves {} {
    global hold_margin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 3] {
        set pin [$path pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin slack_min] < $hold_margin + 15.0} continue
        set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        if {[llength $clock_pins] != 1} continue
        set net [[$block findITerm [get_full_name $clock_pins]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {[regexp {^(BUFx\d+f?)_ASAP7_75t_L$} [[$leaf getMaster] getName] -> cell]} {
            dict set leaves [$leaf getName] [list $leaf $net $cell]
        }
    }
    set swapped 0
    dict for {name entry} $leaves {
        lassign $entry leaf net cell
        set safe 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $leaf} continue
            foreach term [[$iterm getInst] getITerms] {
                set sta_pin [get_pins -quiet [$term getName]]
                if {$sta_pin eq "" || [$term getNet] eq "NULL"} continue
                if {[$term isOutputSignal]} {
                    set slack [get_property $sta_pin slack_max]
                    if {$slack ne "" && $slack < 10.0} { set safe 0 }
                } elseif {[$term isInputSignal] && $term ne $iterm} {
                    set slack [get_property $sta_pin slack_min]
                    if {$slack ne "" && $slack < $hold_margin + 4.0} { set safe 0 }
                }
            }
        }
        if {$safe} {
            $leaf swapMaster [$db findMaster ${cell}_ASAP7_75t_R]
            incr swapped
        }
    }
    puts "clock leaves moved to RVT for near-critical endpoints: $swapped of [dict size $leaves]"
}

# Spine margins on a built tree, applied after every reading of the SDC

global report_dir

# Hold margin on partition inputs
# A flat run derates the partition's own capture tree by 5%, which its view
# does not show. The margin is 5% of the partition's insertion plus 5 ps, taken
# at the corner where it is largest, on top of the 8 ps of hold uncertainty.
# The insertion is the view's largest, over the clock slews of its table.
proc view_insertion {corner} {
    global block_lib_pattern
    set file [open [format $block_lib_pattern $corner]]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;[^\}]*?values\(([^)]*)\)} $text -> table]} {
        error "no max_clock_tree_path in the $corner view"
    }
    tcl::mathfunc::max {*}[regexp -all -inline {[-0-9.]+} $table]
}
# The budget model already counts the partition's clock derates into its
# arcs, so the margin is left out with it.
set partition_margin 0.0
set margins [open $report_dir/twe_top_partition_margin.txt w]
set model_corners {SS FF}
if {[info exists ::env(PARTITION_MODEL)] && $::env(PARTITION_MODEL) eq "budget"} {
    set model_corners {}
    puts $margins "budget model: no margin"
}
foreach corner $model_corners {
    set insertion [view_insertion $corner]
    set margin [expr {0.05 * $insertion + 5.0}]
    set partition_margin [expr {max($partition_margin, $margin)}]
    puts $margins [format "%s: partition insertion %.1f ps, hold margin %.1f ps" $corner $insertion $margin]
}
puts $margins [format "applied at both corners: %.1f ps" $partition_margin]
close $margins
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == twe_partition" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8.0 + $partition_margin}] $partition_clocks

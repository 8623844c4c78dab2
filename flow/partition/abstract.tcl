# Partition views for the top: abstract LEF and one timing model a corner
# Each corner runs in a session of its own, because with several corners loaded
# every model took the slow clock-to-output. The SDC is read without its port
# drivers, which the model would otherwise count into every arc. The clock is
# propagated, so each model carries the tree's latency at its corner.

source flow/common/views.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $build_dir/abstract
file mkdir $view_dir

read_db $build_dir/$stage.odb
read_timing_views $corner
set ::skip_port_drivers 1
if {$stage ne "5_place"} {
    set ::clock_tree_built 1
}
read_constraints
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "9_final"} {
    read_spef $build_dir/9_final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name twe_partition_$corner -cell_name twe_partition $view_dir/twe_partition_$corner.lib
# The top places two partitions mirrored (MY), which the abstract allows only
# with a SYMMETRY statement; the writer gives none.
if {$corner eq "SS"} {
    set lef $view_dir/twe_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regsub {(\n\s*SIZE [^;]*;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
        error "no SIZE statement in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
}

# Clock figures of the view's corner
set report $report_dir/twe_partition_views_$corner.txt
report_clock_groups $report [list [[lindex [sta::scenes] 0] name]]
lassign [clock_pin_slew] slew pin
set out [open $report a]
puts $out [format "worst clock pin slew at %s: %.1f ps at %s" $corner $slew $pin]
close $out

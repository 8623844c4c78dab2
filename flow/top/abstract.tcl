# Top views for the chip: abstract LEF and one timing model a corner
# As for the partition, each corner runs in a session of its own, the clocks
# are propagated, and the model is written from constraints without the port
# drivers, which it would otherwise count into every arc. The top's SDC has no
# switch for its drivers, so a copy without the set_driving_cell line is read.

source flow/common/views.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $build_dir/9_final.odb
read_timing_views $corner

# Constraints without port drivers
set file [open constraints/$level.sdc]
set text [read $file]
close $file
set count [regsub -all -line {^(\s*)(set_driving_cell\s.*)$} $text {\1# \2} text]
if {$count != 1} {
    error "expected one set_driving_cell line in constraints/$level.sdc, found $count"
}
set view_sdc $view_dir/${level}_views.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

read_spef $build_dir/9_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/9_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# Every layer up to M9 carries the spine's wires or the supply mesh, so the
# abstract blocks them all over the die and leaves the pins open.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# Clock figures of the view's corner
set report $report_dir/${level}_views_$corner.txt
report_clock_groups $report [list [[lindex [sta::scenes] 0] name]]
lassign [clock_pin_slew] slew pin
set out [open $report a]
puts $out [format "worst clock pin slew at %s: %.1f ps at %s" $corner $slew $pin]
close $out

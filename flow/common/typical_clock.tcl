# Clock figures at the typical corner, where the clock pin slew limit applies

source flow/common/views.tcl

read_db $build_dir/9_final.odb
read_timing_views TT
read_tree_constraints
read_spef $build_dir/9_final.spef

set report $report_dir/${level}_final_typical.txt
report_clock_groups $report [list [[lindex [sta::scenes] 0] name]]
lassign [clock_pin_slew] slew pin
set out [open $report a]
puts $out [format "worst clock pin slew at TT: %.1f ps at %s" $slew $pin]
close $out

# twe_partition budgets by pin group (ps), read after constraints/twe_partition.sdc
#
# The uniform split of that file gives the spine 330 ps of every crossing in
# func and 2.0 ns in shift. The routed spine needs more on some groups and
# less on others, and the partition has room on most (the partition budget
# check of the hand-off). Each group here gets a split that the routed
# partition meets and that the top's budget model lays the spine out to:
# input max, input min, output max and output min, as the [[timing.port]]
# entries of the partition's sign-off configuration give them. Scan pins in
# shift carry the top's own 2.0 ns external budget through the spine, so they
# get 4.0 ns in and 3.0 ns out (scan_en fans out over the whole spine).
#
# The partition's layout was repaired under the uniform split; its sign-off
# and the top's budget model read this file.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "func"} {
    set group_budgets {
        {in0_* in1_*}             {335 0}   {}
        {tile_credit beat_credit} {360 0}   {}
        {reg_*}                   {330 -15} {400 0}
        {scan_in*}                {345 0}   {}
        {tile_*}                  {}        {430 0}
        {beat_*}                  {}        {400 -25}
        {scan_out*}               {}        {395 0}
    }
} else {
    set group_budgets {
        {scan_in* scan_en}        {4000 0}  {}
        {scan_out*}               {}        {3000 0}
        {beat_*}                  {}        {2000 -25}
    }
}
foreach {names input output} $group_budgets {
    if {[llength $input]} {
        set pins [get_ports -filter "direction == input" $names]
        set_input_delay {*}$core -max [lindex $input 0] $pins
        set_input_delay {*}$core -min [lindex $input 1] $pins
    }
    if {[llength $output]} {
        set pins [get_ports -filter "direction == output" $names]
        set_output_delay {*}$core -max [lindex $output 0] $pins
        set_output_delay {*}$core -min [lindex $output 1] $pins
    }
}

# Scan flop swap after the floorplan
# ASAP7 has no scan twin that keeps the plain flop's pins, so each DFFHQNxN is
# rebuilt as an SDFHxN of the same strength and threshold under the same
# name. SE joins scan_en; SI stays open until the chains are stitched by
# location after global placement. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay off the chains.

source flow/common/views.tcl

read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped [$scan_master getName]
}
global_connect

set report [open $report_dir/${level}_scan.txt w]
puts $report "scan flops after the swap"
dict for {master count} $swapped {
    puts $report [format "%-24s %7d" $master $count]
}
puts $report [format "%-24s %7d" total [tcl::mathop::+ 0 {*}[dict values $swapped]]]
close $report

save_stage 3_scan

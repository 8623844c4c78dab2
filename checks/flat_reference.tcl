# Reference pins of the port budgets, as the top alone gives them
# A flat run counts the partitions' registers into each clock's mean arrival,
# so it takes the reference pin that the top, with the partition as a macro,
# gives at the same corner.

source flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set part_dir $::env(FLAT_PART)
set views $part_dir/abstract
set inputs [list $top_dir/9_final.v $top_dir/9_final.spef $views/twe_partition.lef $views/twe_partition_$corner.lib]
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL reference $corner: missing $file"
        exit 1
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $views/twe_partition.lef]] {
    read_lef $lef
}
foreach lib [concat [cell_libraries $corner] $sram_libs [list $views/twe_partition_$corner.lib]] {
    read_liberty $lib
}
read_verilog $top_dir/9_final.v
link_design twe_top
read_spef $top_dir/9_final.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLAT_SDC)

set out [open $::env(FLAT_REFERENCE) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set options [at_mean_arrival $name]
    set at [lsearch $options -reference_pin]
    if {$at < 0} {
        puts "FAIL reference $corner: no reference pin for $name"
        exit 1
    }
    # Brackets in the name are escaped, because the SDC looks the pin up by pattern.
    set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $options $at+1]]]
    puts $out [list set ::port_reference($name) $pin]
}
close $out
puts "reference $corner: [llength [all_clocks]] clocks"

# gatesyn script: one level at the slow corner
# Words: top, output folder, SDC, modules kept as black boxes, then the sources.

lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out_dir

source flow/common/platform.tcl
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Libraries and views
read_liberty -dont_use $dont_use_cells {*}[cell_libraries SS]
read_liberty {*}$sram_libs
read_lef $tech_lef {*}$cell_lefs {*}$sram_lefs

# Sources
set options [list -top $top]
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources

# Registers stay as written and hold the source's polarity, so that the
# equivalence and sign-off checks can pair them by name. Both settings must
# precede the link.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Clock gates from the RTL stay, also where the enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# High effort took the estimated miss at the partition from 209 to 135 ps,
# for 2% fewer cells, in 20 s.
synthesize -effort high

# Results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_netlist $out_dir/1_synth.v

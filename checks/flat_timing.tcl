# Flat timing of the whole chip in one mode and at one corner

source flow/common/platform.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set part_dir $::env(FLAT_PART)
set out_dir $::env(FLAT_OUT)
set top_sdc $::env(FLAT_SDC)
set part_sdc $::env(FLAT_PARTITION_SDC)
file mkdir $out_dir
file delete $out_dir/status

set checks [open $out_dir/timing_checks.txt w]
proc verdict {pass item text} {
    global checks mode corner
    set line "[expr {$pass ? "PASS" : "FAIL"}] $item $mode $corner: $text"
    puts $checks $line
    flush $checks
    puts $line
}

# Inputs
# Each partition instance reads the partition's SPEF unless FLAT_INSTANCE_SPEFS
# names a file of its own for it.
set instance_spefs {}
if {[info exists ::env(FLAT_INSTANCE_SPEFS)]} {
    set instance_spefs $::env(FLAT_INSTANCE_SPEFS)
}
set inputs [list $top_dir/9_final.v $top_dir/9_final.spef $part_dir/9_final.v $part_dir/9_final.spef \
    $top_sdc $part_sdc $tech_lef {*}$cell_lefs {*}$sram_lefs {*}[cell_libraries $corner] {*}$sram_libs \
    {*}[dict values $instance_spefs]]
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    verdict 0 inputs "missing [join $missing {, }]"
    exit 1
}
verdict 1 inputs "[llength $inputs] files"

# Views and netlists
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libraries $corner] $sram_libs] {
    read_liberty $lib
}
read_verilog $part_dir/9_final.v
read_verilog $top_dir/9_final.v
link_design -hier twe_top

set partitions {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    if {[string match twe_partition* [get_property $cell ref_name]]} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
    verdict 0 inputs "the top holds no instance of twe_partition"
    exit 1
}

# Cells that the timer can't see, other than fill and taps
set blind {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
    dict incr blind [get_property $cell ref_name]
}
set blind [dict filter $blind script {master count} {
    expr {![string match FILLER* $master] && ![string match TAPCELL* $master]}
}]
verdict [expr {![dict size $blind]}] cells "[dict size $blind] masters without a timing view $blind"

# Parasitics
read_spef $top_dir/9_final.spef
foreach instance $partitions {
    set spef $part_dir/9_final.spef
    if {[dict exists $instance_spefs $instance]} {
        set spef [dict get $instance_spefs $instance]
    }
    puts "$instance: $spef"
    read_spef -path $instance $spef
}

# A net without parasitics passes only if it has no wire: a driver pin without
# a net, or a net with no load whose DEF statement has no routing.
proc def_text {file} {
    global def_cache
    if {![info exists def_cache($file)]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set start [string first "\nNETS " $text]
        set end [string first "\nEND NETS" $text $start]
        set def_cache($file) [string range $text $start $end]
    }
    return $def_cache($file)
}

proc routed_in_def {file name} {
    set text [def_text $file]
    set escaped [string map {[ \\[ ] \\]} $name]
    set at [string first "\n    - $escaped " $text]
    if {$at < 0} {
        return unknown
    }
    set statement [string range $text $at [string first ";" $text $at]]
    expr {[regexp {\+ *(ROUTED|FIXED|COVER|SHAPE)} $statement] ? "routed" : "bare"}
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set annotation [open $out_dir/annotation.txt w]
puts $annotation $text
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set section ""
set counts [dict create unconnected 0 bare 0 wired 0]
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
        continue
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$section ne "whole" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        dict incr counts unconnected
        puts $annotation "$name: no net"
        continue
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] ne "output"} {
            incr loads
        }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
    set net_name [get_full_name $net]
    set def_file $top_dir/9_final.def
    foreach instance $partitions {
        if {[string match $instance/* $net_name]} {
            set def_file $part_dir/9_final.def
            set net_name [string range $net_name [string length $instance/] end]
        }
    }
    set wire unknown
    if {!$loads && [file readable $def_file]} {
        set wire [routed_in_def $def_file $net_name]
    }
    puts $annotation "$name: net [get_full_name $net], $loads loads, wire in [file tail $def_file]: $wire"
    dict incr counts [expr {$wire eq "bare" ? "bare" : "wired"}]
}
close $annotation
verdict [expr {[dict get $counts wired] == 0 && $partial == 0}] annotation \
    "$unannotated drivers without parasitics ([dict get $counts unconnected] without a net,\
    [dict get $counts bare] on nets with no load and no wire, [dict get $counts wired] not shown to be bare),\
    $partial partly annotated"

# Constraints
# The port budgets count from the reference pins that the top alone gives.
if {![file readable $::env(FLAT_REFERENCE)]} {
    verdict 0 reference "missing $::env(FLAT_REFERENCE)"
    exit 1
}
source $::env(FLAT_REFERENCE)
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Carried over from the partition's constraints, for the 80 SRAMs: they have a
# typical view only, so they carry 10% in place of 5%. The partition's
# constraints hold no path exception to carry, and the case on its scan_en
# comes from the top's port (checked below).
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set scan_value [expr {$mode eq "shift" ? 1 : 0}]
set wrong {}
foreach instance $partitions {
    with_output_to_variable text {report_constant [get_pins $instance/scan_en]}
    if {[lindex [split [string trim $text] \n] 0 end] ne $scan_value} {
        lappend wrong "$instance/scan_en [string trim $text]"
    }
}
verdict [expr {![llength $wrong]}] scan_case "scan_en at [llength $partitions] partitions is $scan_value [join $wrong {, }]"

# Endpoints by path group
# A line of the end format gives the endpoint and, last, its slack.
proc endpoint_slacks {side args} {
    with_output_to_variable text {report_checks -path_delay $side -format end -endpoint_path_count 1 -digits 3 {*}$args}
    set found {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ group (.+)$} $line -> name]} {
            set group $name
            dict set found $group {}
        } elseif {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> endpoint slack]} {
            dict lappend found $group $endpoint $slack
        }
    }
    return [list $text $found]
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set kinds {setup max recovery max hold min removal min}
set summary [open $out_dir/timing_summary.txt w]
set violations [open $out_dir/violations.txt w]
foreach side {max min} {
    lassign [endpoint_slacks $side -group_path_count 1] text worst($side)
    set empty {}
    foreach clock $clocks {
        if {![dict exists $worst($side) $clock]} {
            lappend empty $clock
        }
    }
    verdict [expr {![llength $empty]}] groups "[dict size $worst($side)] path groups on the $side side,\
        clocks without a path there: [expr {[llength $empty] ? [join $empty {, }] : "none"}]"
    lassign [endpoint_slacks $side -group_path_count 1000000 -slack_max 0] text failing($side)
    puts $violations $text
}
close $violations

foreach {kind side} $kinds {
    set asynchronous [expr {$kind in {recovery removal}}]
    set worst_slack ""
    set worst_endpoint ""
    set endpoints {}
    dict for {group pairs} $worst($side) {
        if {($group eq "asynchronous") != $asynchronous} continue
        foreach {endpoint slack} $pairs {
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                set worst_endpoint $endpoint
            }
        }
    }
    dict for {group pairs} $failing($side) {
        if {($group eq "asynchronous") != $asynchronous} continue
        foreach {endpoint slack} $pairs {
            if {$slack < 0 && (![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint])} {
                dict set endpoints $endpoint $slack
            }
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $endpoints]]
    if {$worst_slack eq ""} {
        puts $summary [format "%s %s %s wns n/a tns %.4f endpoints 0" $kind $mode $corner 0.0]
        puts "$kind $mode $corner: no $kind checks"
        continue
    }
    puts $summary [format "%s %s %s wns %.4f tns %.4f endpoints %d" $kind $mode $corner \
        [expr {$worst_slack / 1000.0}] [expr {$total / 1000.0}] [dict size $endpoints]]
    verdict [expr {$worst_slack >= 0}] $kind "worst slack $worst_slack ps at $worst_endpoint,\
        [dict size $endpoints] endpoints below 0"
}
close $summary

# The timer's own totals, for comparison
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3

# Worst paths
# Each group gives its ten worst, sorted together, so the first ten are the
# worst of all.
proc worst_paths {count args} {
    with_output_to_variable text {report_checks -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout net} -digits 1 {*}$args}
    set paths [lrange [split [string map [list "\nStartpoint: " \x01] \n$text] \x01] 1 $count]
    join [lmap path $paths { string cat "Startpoint: " [string trimright $path] }] "\n\n"
}

set report [open $out_dir/paths.txt w]
puts $report "Ten worst late paths (setup, recovery and delay bounds), $mode mode at $corner\n"
puts $report [worst_paths 10 -path_delay max]
puts $report "\nTen worst early paths (hold, removal), $mode mode at $corner\n"
puts $report [worst_paths 10 -path_delay min]
if {[dict exists $worst(max) asynchronous]} {
    puts $report "\nTen worst recovery paths\n"
    puts $report [worst_paths 10 -path_delay max -path_group asynchronous]
}
if {[dict exists $worst(min) asynchronous]} {
    puts $report "\nTen worst removal paths\n"
    puts $report [worst_paths 10 -path_delay min -path_group asynchronous]
}
close $report

close $checks
source checks/flat_clock.tcl

set status [open $out_dir/status w]
puts $status complete
close $status

# What the spine gives each partition: boundary delays against the partition's
# clk pin and the clock latency up to that pin, in one mode at one corner

source flow/common/views.tcl

set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set budget_dir $::env(BUDGET_DIR)
set run_dir $budget_dir/${mode}_$corner
file mkdir $run_dir
file delete $run_dir/status

read_db $build_dir/9_final.odb
read_timing_views $corner
read_spef $build_dir/9_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/9_final.spef

set period [get_property [get_clocks clk] period]
set partitions [lmap inst [instances_of twe_partition] { $inst getName }]
if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
}

# Early and late times of the rising clk edge at a pin, for each transition
# of the pin; empty where the timer has none. Times from any other clock or
# edge are an error, except at a clock pin.
proc edge_times {command pin {clock_pin 0}} {
    with_output_to_variable text [list $command -digits 3 $pin]
    set times {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)\s*$} $line -> clock edge r1 r2 f1 f2]} {
            if {[string trim $line] ne ""} {
                error "$command $pin: unparsed line '$line'"
            }
            continue
        }
        if {$clock ne "clk" || $edge ne "^"} {
            if {!$clock_pin && "$r1$r2$f1$f2" ne "------------"} {
                error "$command $pin: times on ($clock $edge), which no partition budget counts from"
            }
            continue
        }
        foreach {early late} [list $r1 $r2 $f1 $f2] {
            if {$early ne "---" && $late ne "---"} {
                lappend times [list $early $late]
            }
        }
    }
    return $times
}

proc constant_value {pin} {
    with_output_to_variable text [list report_constant $pin]
    set value [lindex [split [string trim $text] \n] 0 end]
    expr {$value in {0 1} ? $value : ""}
}

# Pin groups by the partition's port names
proc pin_group {name} {
    if {[regexp {^(in0|in1|tile|beat|reg)_} $name -> prefix]} {
        return ${prefix}_
    }
    regsub {\[\d+\]$} $name {} base
    return $base
}

# The partition's constraints apply their clock uncertainty to output delays
# again, so the output delays leave out the top's.
set file [open constraints/twe_partition.sdc]
set partition_sdc [read $file]
close $file
foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\\S+)" $partition_sdc -> uncertainty($side)]} {
        error "no $side uncertainty in constraints/twe_partition.sdc"
    }
}

# Boundary delays of one partition pin, as set_input_delay and
# set_output_delay against clk with the spine's latency as source latency:
# input max = latest arrival - late latency, min = earliest - early latency;
# output max = period + early latency - earliest setup required time - setup
# uncertainty, min = late latency - latest hold required time + hold
# uncertainty.
proc pin_budget {pin direction early_latency late_latency} {
    global period uncertainty
    if {$direction eq "input"} {
        set times [edge_times report_arrival $pin]
        if {![llength $times]} {
            return {}
        }
        set arrival_min [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]]
        set arrival_max [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]
        return [list [expr {$arrival_max - $late_latency}] [expr {$arrival_min - $early_latency}]]
    }
    set times [edge_times report_required $pin]
    if {![llength $times]} {
        return {}
    }
    set hold_required [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 0 }]]
    set setup_required [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 1 }]]
    list [expr {$period + $early_latency - $setup_required - $uncertainty(setup)}] \
        [expr {$late_latency - $hold_required + $uncertainty(hold)}]
}

# The partition's own insertion, from the report of its timing views
set insertion_report build/flow/reports/twe_partition_views_$corner.txt
set insertion {}
set file [open $insertion_report]
foreach line [split [read $file] \n] {
    if {[regexp {^(flops|banks|queue)\s+\S+\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)$} \
            $line -> group count low mean high latest]} {
        dict set insertion $group [list $low $mean $high $latest]
    }
}
close $file
foreach group {flops banks queue} {
    if {![dict exists $insertion $group]} {
        error "no $group row in $insertion_report"
    }
}

# Clock latency to each partition's clk pin
set latency {}
foreach partition $partitions {
    set times [edge_times report_arrival [get_pins $partition/clk] 1]
    if {[llength $times] != 1} {
        error "no single rising clk arrival at $partition/clk"
    }
    dict set latency $partition [lindex $times 0]
}

set out [open $run_dir/latency.txt w]
puts $out "# spine latency to the clk pin (early, late) and the partition's insertion from its views (min, mean, max, latest)"
puts $out "# mode $mode corner $corner period $period insertion_report $insertion_report"
foreach partition $partitions {
    lassign [dict get $latency $partition] early late
    set line [format "latency %s %.3f %.3f" $partition $early $late]
    foreach group {flops banks queue} {
        append line " $group [join [dict get $insertion $group] { }]"
    }
    puts $out $line
}
close $out

# Pins
# scan_en and test_mode are held by the top's case analysis in both modes.
# The partition times scan_en as a free input in shift, so in that mode the
# case is lifted from both after every other pin is measured, and their rows
# are marked.
set test_ports [get_ports {scan_en test_mode}]
set rows {}
set held {}
foreach partition $partitions {
    lassign [dict get $latency $partition] early late
    foreach pin [get_pins $partition/*] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        if {$name eq "clk" || $direction ni {input output}} continue
        set value [constant_value $pin]
        if {$value ne ""} {
            if {$mode eq "shift" && $name in {scan_en test_mode}} {
                lappend held [list $partition $name]
                continue
            }
            lappend rows [list $partition [pin_group $name] $direction $name constant $value]
            continue
        }
        set budget [pin_budget $pin $direction $early $late]
        if {![llength $budget]} {
            lappend rows [list $partition [pin_group $name] $direction $name untimed -]
            continue
        }
        lappend rows [list $partition [pin_group $name] $direction $name {*}[lmap value $budget { format %.3f $value }]]
    }
}
if {[llength $held]} {
    unset_case_analysis $test_ports
    foreach entry $held {
        lassign $entry partition name
        lassign [dict get $latency $partition] early late
        set pin [get_pins $partition/$name]
        set budget [pin_budget $pin input $early $late]
        if {![llength $budget]} {
            lappend rows [list $partition [pin_group $name] input $name untimed -]
            continue
        }
        lappend rows [list $partition [pin_group $name] input $name {*}[lmap value $budget { format %.3f $value }] case_lifted]
    }
}

set out [open $run_dir/pins.txt w]
puts $out "# instance group direction pin max min \[case_lifted\], ps against the clk pin; or constant VALUE, or untimed"
puts $out "# mode $mode corner $corner"
foreach row $rows {
    puts $out [join $row " "]
}
close $out

# Boundary constraints of each instance
# The file stands in for the boundary budgets of the partition's own SDC,
# after its clock, derates and loads.
foreach partition $partitions {
    lassign [dict get $latency $partition] early late
    set out [open $budget_dir/${partition}_${mode}_$corner.sdc w]
    puts $out "# $partition in $level, $mode mode at $corner (ps); written by flow/top/budgets.tcl"
    puts $out ""
    puts $out "# Spine clock latency to the clk pin"
    puts $out [format "set_clock_latency -source -early %.3f \[get_clocks clk\]" $early]
    puts $out [format "set_clock_latency -source -late %.3f \[get_clocks clk\]" $late]
    set last_group ""
    foreach row [lsort -index 1 [lsort -dictionary -index 3 [lsearch -all -inline -index 0 $rows $partition]]] {
        lassign $row - group direction name max min lifted
        if {$group ne $last_group} {
            puts $out "\n# $group"
            set last_group $group
        }
        set port [string map {[ \\[ ] \\]} $name]
        if {$max eq "constant"} {
            puts $out "set_case_analysis $min \[get_ports {$port}\]"
            continue
        }
        if {$max eq "untimed"} {
            puts $out "# $name: no path from the spine is timed"
            continue
        }
        if {$lifted ne ""} {
            puts $out "# $name: measured with the top's case analysis lifted"
        }
        set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        puts $out "$command -clock clk -max $max \[get_ports {$port}\]"
        puts $out "$command -clock clk -min $min \[get_ports {$port}\]"
    }
    close $out

    # One file an instance, which picks its mode and corner
    set out [open $budget_dir/$partition.sdc w]
    puts $out "# $partition in $level: boundary constraints from the spine; SIGNOFF_MODE and SIGNOFF_CORNER select the file"
    puts $out ""
    puts $out "set mode \$::env(SIGNOFF_MODE)"
    puts $out "set corner \$::env(SIGNOFF_CORNER)"
    puts $out "if {\$mode ni {func shift} || \$corner ni {SS FF}} {"
    puts $out "    error \"$partition.sdc: no budgets for \$mode at \$corner\""
    puts $out "}"
    puts $out "source \[file join \[file dirname \[info script\]\] ${partition}_\${mode}_\${corner}.sdc\]"
    close $out
}

# Worst of each group
set out [open $run_dir/summary.txt w]
puts $out [format "%-13s %-10s %-7s %5s %10s %10s   %s" instance group dir pins max min "$mode $corner, ps against the clk pin"]
foreach partition $partitions {
    set own [lsearch -all -inline -index 0 $rows $partition]
    foreach key [lsort -unique [lmap row $own { list [lindex $row 1] [lindex $row 2] }]] {
        lassign $key group direction
        set members [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $own $group] $direction]
        set timed [lsearch -all -inline -not -index 4 [lsearch -all -inline -not -index 4 $members constant] untimed]
        set max -
        set min -
        if {[llength $timed]} {
            set max [format %.1f [tcl::mathfunc::max {*}[lmap row $timed { lindex $row 4 }]]]
            set min [format %.1f [tcl::mathfunc::min {*}[lmap row $timed { lindex $row 5 }]]]
        }
        set note ""
        if {[llength $timed] < [llength $members]} {
            set note "[expr {[llength $members] - [llength $timed]}] constant or untimed"
        }
        puts $out [format "%-13s %-10s %-7s %5d %10s %10s   %s" $partition $group $direction [llength $members] $max $min $note]
    }
}
close $out

set out [open $run_dir/status w]
puts $out complete
close $out

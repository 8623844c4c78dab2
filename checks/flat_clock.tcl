# Clock insertion, skew and clock-path slew of the flat chip, in the timing session

set insertion_limit 645.0
set partition_skew_limit 60.0
set chip_skew_limit 120.0

set checks [open $out_dir/clock_checks.txt w]
set summary [open $out_dir/clock_summary.txt w]

# Clock pins
# Every Liberty clock pin counts: flops, clock gates and the SRAMs' clk, rclk
# and wclk. A pin that several clocks reach is read from report_arrival, since
# the pin's own arrival is the latest of all of them.
proc rising_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc level_of {name} {
    global partitions
    foreach instance $partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return spine
}

proc arrival_sinks {} {
    set sinks {}
    set unclocked {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_clock] || [get_property $pin is_hierarchical]} continue
        set name [get_full_name $pin]
        set cell [get_property $pin instance]
        set kind register
        if {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $cell is_memory]} {
            set kind macro
        }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        foreach clock $clocks {
            if {[llength $clocks] == 1} {
                set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
            } else {
                set times [rising_arrival $pin $clock]
            }
            if {[llength $times] != 2 || ![string is double -strict [lindex $times 0]]
                    || ![string is double -strict [lindex $times 1]]} {
                lappend unclocked $name
                continue
            }
            lassign $times early late
            dict lappend sinks $clock [list $name [level_of $name] $kind $early $late [expr {($early + $late) / 2.0}]]
        }
    }
    list $sinks $unclocked
}

# Spread of the midpoint arrival over a set of sinks: {spread earliest latest}
proc spread {records} {
    set low [lindex [lsort -real -index 5 $records] 0]
    set high [lindex [lsort -real -index 5 $records] end]
    list [expr {[lindex $high 5] - [lindex $low 5]}] [lindex $low 0] [lindex $high 0]
}

proc judge {value limit} {
    expr {$value <= $limit ? "pass" : "fail"}
}

if {$mode eq "func"} {
    puts $summary "# $mode $corner, ps. Arrival is that of the rising clock edge at a clock pin, counted from the"
    puts $summary "# clock's port, with the derates on cells and nets. Insertion is the latest late arrival at any"
    puts $summary "# clock pin (flops, clock gates, SRAM clock pins). Skew is the spread of the midpoint between"
    puts $summary "# early and late arrival over the flops and SRAM clock pins of one partition instance, or of the"
    puts $summary "# whole chip. Clock gates count for insertion only. The limits hold at SS and at FF alike."

    lassign [arrival_sinks] sinks unclocked
    verdict [expr {![llength $unclocked]}] clocked "[llength $unclocked] clock pins that no clock reaches\
        [join [lrange $unclocked 0 9] {, }]"

    dict for {clock records} $sinks {
        # Insertion
        set latest [lindex [lsort -real -index 4 $records] end]
        set insertion [lindex $latest 4]
        set result [judge $insertion $insertion_limit]
        puts $summary [format "insertion %s %s %s %.1f limit %.0f %s pin %s" $clock $mode $corner \
            $insertion $insertion_limit $result [lindex $latest 0]]
        verdict [expr {$result eq "pass"}] insertion "$clock [format %.1f $insertion] ps at [lindex $latest 0]\
            (limit $insertion_limit ps)"

        # Groups, for the record
        set groups {}
        foreach record $records {
            dict lappend groups "[lindex $record 1] [lindex $record 2]" $record
        }
        foreach group [lsort [dict keys $groups]] {
            set members [dict get $groups $group]
            set midpoints [lmap record $members { lindex $record 5 }]
            set lates [lmap record $members { lindex $record 4 }]
            puts $summary [format "group %s %s %s %s pins %d min %.1f mean %.1f max %.1f latest %.1f" \
                $clock $group $mode $corner [llength $members] [tcl::mathfunc::min {*}$midpoints] \
                [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}] \
                [tcl::mathfunc::max {*}$midpoints] [tcl::mathfunc::max {*}$lates]]
        }

        # Mean arrival at the flops, from which the top's port budgets count.
        # Read flat, the constraints take the mean over the partitions' flops too.
        set flops [lsearch -all -inline -exact -index 2 $records register]
        set spine_flops [lsearch -all -inline -exact -index 1 $flops spine]
        set means {}
        foreach members [list $spine_flops $flops] {
            set midpoints [lmap record $members { lindex $record 5 }]
            lappend means [expr {[llength $midpoints] ? [tcl::mathop::+ {*}$midpoints] / [llength $midpoints] : 0.0}]
        }
        if {[llength $spine_flops] < [llength $flops]} {
            puts $summary [format "mean %s %s %s spine %.1f chip %.1f" $clock $mode $corner {*}$means]
        }

        # Skew in each partition instance and across the chip
        # A pixel clock reaches only the spine, so the chip is its one scope.
        set registers [lsearch -all -inline -exact -not -index 2 $records gate]
        set scopes {}
        foreach instance $partitions {
            set members [lsearch -all -inline -exact -index 1 $registers $instance]
            if {[llength $members]} {
                lappend scopes $instance $partition_skew_limit $members
            }
        }
        lappend scopes chip $chip_skew_limit $registers
        foreach {scope limit members} $scopes {
            lassign [spread $members] value earliest latest
            set result [judge $value $limit]
            puts $summary [format "skew %s %s %s %s %.1f limit %.0f %s early %s late %s" $clock $scope $mode $corner \
                $value $limit $result $earliest $latest]
            verdict [expr {$result eq "pass"}] skew "$clock $scope [format %.1f $value] ps from $earliest\
                to $latest (limit $limit ps)"
        }
    }
}

# Clock-path slew
# Measured only where a constraint file sets set_max_transition -clock_path;
# the tightest value found binds every pin of every clock tree.
set slew_limit ""
set slew_source ""
foreach file [list $top_sdc $part_sdc] {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
        set value ""
        foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {[string is double -strict $word]} {
                set value $word
                break
            }
        }
        if {$value eq ""} {
            verdict 0 slew "limit in $file not understood: [string trim $line]"
            continue
        }
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
            set slew_source "$file: [string trim $line]"
        }
    }
}
if {$slew_limit eq ""} {
    puts $summary "slew $mode $corner none"
    puts "slew $mode $corner: neither $top_sdc nor $part_sdc sets set_max_transition -clock_path, so clock-path slew is not measured"
} else {
    set slowest 0.0
    set slowest_pin ""
    set pins 0
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        incr pins
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    set result [expr {$pins && !$over ? "pass" : "fail"}]
    puts $summary [format "slew %s %s %.1f limit %s %s pins %d over %d pin %s" $mode $corner $slowest $slew_limit \
        $result $pins $over $slowest_pin]
    verdict [expr {$result eq "pass"}] slew "worst [format %.1f $slowest] ps at $slowest_pin, $over of $pins clock-tree\
        pins over $slew_limit ps ($slew_source)"
}

close $summary
close $checks

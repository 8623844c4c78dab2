# Results of one routed level: its layout, or its constraints and slack in one mode and corner

source flow/common/views.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set sdc_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$level.sdc"}]
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : ""}]
set failures 0
set checked 0

# Runs one measurement, which returns {pass figure}. A measurement that
# errors out counts as a failure.
proc check {name limit body} {
    global failures checked
    incr checked
    if {[catch {uplevel 1 $body} result] || [llength $result] != 2} {
        puts "FAIL $name: not measured, [lindex [split $result \n] 0] ($limit)"
        incr failures
        return
    }
    lassign $result pass figure
    if {$pass} {
        puts "PASS $name: $figure"
    } else {
        puts "FAIL $name: $figure ($limit)"
        incr failures
    }
}

proc fail_inputs {message} {
    puts "FAIL inputs: $message"
    exit 1
}

proc count {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc first_names {names {most 3}} {
    set shown [join [lrange $names 0 [expr {$most - 1}]] {, }]
    expr {[llength $names] > $most ? "$shown, ..." : $shown}
}

# Inputs
if {$level ni {twe_partition twe_top}} {
    fail_inputs "unknown level $level"
}
if {($mode eq "") != ($corner eq "")} {
    fail_inputs "MODE and CORNER go together"
}
set inputs [list $build_dir/9_final.odb]
if {$mode eq ""} {
    lappend inputs $drc_report
} else {
    lappend inputs $build_dir/9_final.spef $sdc_file
    if {$level eq "twe_top"} {
        lappend inputs [format $block_lib_pattern $corner]
    }
}
foreach file $inputs {
    if {$file eq "" || ![file readable $file]} {
        fail_inputs "'$file' is missing"
    }
}
if {[catch {read_db $build_dir/9_final.odb} message]} {
    fail_inputs "$build_dir/9_final.odb not read, $message"
}

proc macros {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

proc placement_faults {} {
    set report ""
    set failed [catch {tee -variable report -quiet {check_placement -verbose}} message]
    set faults [lmap line [split $report \n] {
        if {![regexp -nocase {warning|error|violation} $line]} continue
        string trim $line
    }]
    if {$failed} {
        lappend faults $message
    }
    if {[llength $faults]} {
        return [list 0 [first_names $faults 2]]
    }
    list 1 "legal, [count [llength [[ord::get_db_block] getInsts]]] instances"
}

# Track coordinates of each routing layer across its preferred direction
proc layer_tracks {layer} {
    global tracks
    if {![info exists tracks($layer)]} {
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set tracks($layer) {}
        if {$grid ne "NULL"} {
            set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
            foreach coordinate $coordinates {
                dict set tracks($layer) $coordinate 1
            }
        }
    }
    return $tracks($layer)
}

# Every signal pin shape centred on a track of its layer, and the origin on
# the manufacturing grid
proc macro_grid {macros} {
    set tech [[ord::get_db] getTech]
    set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set off {}
    set shapes 0
    foreach macro $macros {
        lassign [$macro getLocation] x y
        if {$x % $step || $y % $step} {
            lappend off "[$macro getName] origin"
            continue
        }
        set transform [$macro getTransform]
        set misses 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    $transform apply $rect
                    incr shapes
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set twice [expr {[$rect yMin] + [$rect yMax]}]
                    } else {
                        set twice [expr {[$rect xMin] + [$rect xMax]}]
                    }
                    if {$twice % 2 || ![dict exists [layer_tracks $layer] [expr {$twice / 2}]]} {
                        incr misses
                    }
                }
            }
        }
        if {$misses} {
            lappend off "[$macro getName] $misses pins"
        }
    }
    set figure "[llength $macros] macros, [count $shapes] pin shapes"
    if {[llength $off]} {
        append figure ", off the tracks: [first_names $off]"
    }
    list [expr {[llength $macros] > 0 && $shapes > 0 && ![llength $off]}] $figure
}

proc macro_bounds {macros} {
    set core [[ord::get_db_block] getCoreArea]
    set outside {}
    set unplaced {}
    foreach macro $macros {
        if {![$macro isPlaced]} {
            lappend unplaced [$macro getName]
            continue
        }
        set box [$macro getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$macro getName]
        }
    }
    set figure "[expr {[llength $macros] - [llength $outside] - [llength $unplaced]}] of [llength $macros] inside the core"
    if {[llength $unplaced]} {
        append figure ", unplaced: [first_names $unplaced]"
    }
    if {[llength $outside]} {
        append figure ", outside: [first_names $outside]"
    }
    list [expr {[llength $macros] > 0 && ![llength $outside] && ![llength $unplaced]}] $figure
}

proc macro_overlaps {macros} {
    set pairs {}
    set count [llength $macros]
    for {set first 0} {$first < $count} {incr first} {
        set box [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set other [[lindex $macros $second] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend pairs "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
            }
        }
    }
    set figure [expr {[llength $pairs] ? "overlapping: [first_names $pairs]" : "$count macros, none overlapping"}]
    list [expr {$count > 0 && ![llength $pairs]}] $figure
}

# Orientations that the master's LEF symmetry allows. Turns by 90 degrees
# are refused even where the LEF allows them, because the pins would then run
# across their layer's direction.
proc macro_orientations {macros} {
    set used {}
    set refused {}
    foreach macro $macros {
        set master [$macro getMaster]
        set allowed {R0}
        if {[$master getSymmetryX]} {
            lappend allowed MX
        }
        if {[$master getSymmetryY]} {
            lappend allowed MY
        }
        if {[$master getSymmetryX] && [$master getSymmetryY]} {
            lappend allowed R180
        }
        set orientation [$macro getOrient]
        dict incr used $orientation
        if {$orientation ni $allowed} {
            lappend refused "[$macro getName] $orientation"
        }
    }
    set figure [join [lmap {orientation number} [lsort -stride 2 $used] { string cat "$number $orientation" }] {, }]
    if {[llength $refused]} {
        append figure ", not allowed: [first_names $refused]"
    }
    list [expr {[llength $macros] > 0 && ![llength $refused]}] $figure
}

# Supply pins on a net of their own type. Pins are counted per master and
# matched against the supply nets' connections, so that the instances are
# walked one by one only when the two differ.
proc supply_pins {} {
    set block [ord::get_db_block]
    set per_master [dict create]
    set expected 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $per_master $master]} {
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    incr pins
                }
            }
            dict set per_master $master $pins
        }
        incr expected [dict get $per_master $master]
    }
    set connected 0
    set nets {}
    set bare {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {POWER GROUND}} continue
        lappend nets [$net getName]
        if {![llength [$net getSWires]]} {
            lappend bare [$net getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] eq $type} {
                incr connected
            }
        }
    }
    set loose {}
    if {$connected != $expected} {
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [$iterm getSigType]
                if {$type ni {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    set figure "[count $connected] of [count $expected] supply pins on [join $nets { and }]"
    if {[llength $loose]} {
        append figure ", [count [llength $loose]] unconnected: [first_names $loose]"
    }
    if {[llength $bare]} {
        append figure ", no special wires on [join $bare { and }]"
    }
    list [expr {$expected > 0 && $connected == $expected && ![llength $loose] && [llength $nets] && ![llength $bare]}] $figure
}

# Signal nets of two or more terminals that have no wires at all. Opens
# within a net's wires are left to the router's own report.
proc unrouted_nets {} {
    set nets 0
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        incr nets
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set figure "[count [llength $unrouted]] of [count $nets] signal nets"
    if {[llength $unrouted]} {
        append figure ": [first_names $unrouted]"
    }
    list [expr {$nets > 0 && ![llength $unrouted]}] $figure
}

proc router_violations {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set kinds [dict create]
    foreach {line kind} [regexp -all -inline -line {^violation type:\s*(.*?)\s*$} $text] {
        dict incr kinds $kind
    }
    set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
    if {$total == 0 && [string trim $text] ne ""} {
        error "no violations read from a report of [string length $text] characters"
    }
    set figure "[count $total] in [file tail $file]"
    if {$total} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $kinds]
        append figure ": [join [lmap {kind number} $ranked { string cat "$number $kind" }] {, }]"
    }
    list [expr {$total == 0}] $figure
}

# Constraints of one mode on the built tree
# read_constraints in the views always reads func, so the mode is set here
# and the tree constraints are repeated.
proc read_mode_constraints {mode} {
    global sdc_file platform_dir level_dir sdc_log
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set sdc_log ""
    tee -variable sdc_log -quiet [list read_sdc $sdc_file]
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    if {[file exists $level_dir/tree_margins.tcl]} {
        uplevel #0 [list source $level_dir/tree_margins.tcl]
    }
}

proc name_warnings {log} {
    set names {}
    set others 0
    foreach line [split $log \n] {
        if {![regexp -nocase {warning|error} $line]} continue
        if {[regexp -nocase {not found|no match|matches nothing|empty} $line]} {
            lappend names [string trimright [string trim [regsub {^\[[^\]]*\]\s*} $line ""]] .]
        } else {
            incr others
        }
    }
    set figure [expr {[llength $names] ? "[llength $names] warnings of names that match nothing: [first_names $names 2]" : "every name matched"}]
    if {$others} {
        append figure ", $others other warnings"
    }
    list [expr {![llength $names]}] $figure
}

proc unconstrained_endpoints {} {
    tee -variable report -quiet {check_setup -unconstrained_endpoints -verbose}
    if {[string trim $report] eq ""} {
        return [list 1 "none"]
    }
    if {![regexp {(\d+) unconstrained endpoint} $report -> number]} {
        error [lindex [split [string trim $report] \n] 0]
    }
    set names [lmap line [lrange [split [string trim $report] \n] 1 end] { string trim $line }]

    # An input port that drives nothing is no endpoint of a path; sign-off
    # lists the design's unread inputs itself.
    set unread {}
    set found {}
    foreach name $names {
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" &&
            [llength [get_fanout -from $port]] <= 1} {
            lappend unread $name
        } else {
            lappend found $name
        }
    }
    set note [expr {[llength $unread] ? ", [llength $unread] unread inputs left out: [first_names $unread]" : ""}]
    list [expr {[llength $found] == 0}] "[count [llength $found]] endpoints: [first_names $found]$note"
}

# Worst slack of the synchronous checks or of the asynchronous ones
# (recovery and removal), from the worst path of each path group
proc worst_slack {delay asynchronous} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set group [$path_end path_group_name]
        if {$group eq "unconstrained" || ($group eq "asynchronous") != $asynchronous} continue
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [[$path_end vertex] pin]]
        }
    }
    if {$worst eq ""} {
        return [list 1 "no paths"]
    }
    list [expr {$worst >= 0}] [format "%.1f ps at %s" $worst $endpoint]
}

if {$mode eq ""} {
    set macros [macros]
    check "placement" "no faults" {
        placement_faults
    }
    check "macro grid" "pins on their layer's tracks, origin on the manufacturing grid" {
        macro_grid $macros
    }
    check "macro bounds" "every macro placed inside the core" {
        macro_bounds $macros
    }
    check "macro overlap" "none" {
        macro_overlaps $macros
    }
    check "macro orientation" "R0, and MX, MY and R180 where the LEF symmetry allows" {
        macro_orientations $macros
    }
    check "supply" "every supply pin on a supply net of its type, every supply net with special wires" {
        supply_pins
    }
    check "unrouted nets" "0" {
        unrouted_nets
    }
    check "router drc" "0" {
        router_violations $drc_report
    }
} else {
    # The SPEF comes before the SDC, so that the port budgets count from the
    # clock arrival on the final wires.
    read_timing_views $corner
    read_spef $build_dir/9_final.spef
    set item "$mode/$corner"
    if {[catch {read_mode_constraints $mode} message]} {
        puts "FAIL constraint matches/$item: [file tail $sdc_file] not read, [lindex [split $message \n] 0] (every name matched)"
        exit 1
    }
    check "constraint matches/$item" "every name matched" {
        name_warnings $sdc_log
    }
    check "unconstrained endpoints/$item" "0" {
        unconstrained_endpoints
    }
    foreach {kind delay asynchronous} {setup max 0 hold min 0 recovery max 1 removal min 1} {
        check "$kind/$item" "at least 0 ps" {
            worst_slack $delay $asynchronous
        }
    }
}

puts "$level: checked $checked items, $failures failed"
exit [expr {$failures > 0}]

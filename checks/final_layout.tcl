# Area, channel, hold buffer and threshold check of the routed levels and the chip

source flow/common/platform.tcl

set level $::env(LEVEL)
set failures 0

# Runs one measurement, which returns {pass figure}. A measurement that
# errors out counts as a failure.
proc check {name limit body} {
    global failures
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

proc finish {} {
    global level failures
    if {$failures} {
        puts "$level: $failures [expr {$failures == 1 ? "item" : "items"}] failed"
        exit 1
    }
    puts "$level: all items passed"
    exit 0
}

proc percent {part whole} {
    if {$whole <= 0} {
        error "no standard cells"
    }
    expr {100.0 * $part / $whole}
}

# Hold buffers and delay cells over standard-cell area, and SLVT cells over
# standard cells. The scope says whether the figures are one level's or the chip's.
proc share_checks {figures scope} {
    check "hold buffers" "under 7%" {
        set share [percent [dict get $figures hold_area] [dict get $figures cell_area]]
        list [expr {$share < 7.0}] [format "%.2f%%, %d cells, %.1f of %.1f um2%s" $share \
            [dict get $figures hold_cells] [dict get $figures hold_area] [dict get $figures cell_area] $scope]
    }
    check "delay cells" "under 7%" {
        set share [percent [dict get $figures delay_area] [dict get $figures cell_area]]
        list [expr {$share < 7.0}] [format "%.2f%%, %d cells (%d not named hold), %.1f of %.1f um2%s" $share \
            [dict get $figures delay_cells] [dict get $figures delay_unnamed] [dict get $figures delay_area] \
            [dict get $figures cell_area] $scope]
    }
    check "SLVT cells" "at most 28%" {
        set share [percent [dict get $figures slvt_cells] [dict get $figures cells]]
        list [expr {$share <= 28.0}] [format "%.2f%%, %d of %d standard cells%s, %d tap and %d fill cells left out" $share \
            [dict get $figures slvt_cells] [dict get $figures cells] $scope [dict get $figures taps] [dict get $figures fill]]
    }
}

# Whole chip from the two levels' figures
if {$level eq "chip"} {
    set keys {cells cell_area fill taps hold_cells hold_area delay_cells delay_area delay_unnamed slvt_cells}
    foreach name {PARTITION_FIGURES TOP_FIGURES} {
        set file $::env($name)
        if {![file readable $file]} {
            puts "FAIL inputs: $file is missing"
            exit 1
        }
        set channel [open $file]
        set figures($name) [string trim [read $channel]]
        close $channel
        foreach key $keys {
            if {[catch {dict get $figures($name) $key} value] || ![string is double -strict $value]} {
                puts "FAIL inputs: no $key in $file"
                exit 1
            }
        }
    }
    set copies [expr {[dict exists $figures(TOP_FIGURES) partitions] ? [dict get $figures(TOP_FIGURES) partitions] : 0}]
    if {$copies != 4} {
        puts "FAIL inputs: the top holds $copies twe_partition instances, not 4"
        exit 1
    }
    set chip [dict create]
    foreach key $keys {
        dict set chip $key [expr {[dict get $figures(TOP_FIGURES) $key] + $copies * [dict get $figures(PARTITION_FIGURES) $key]}]
    }
    share_checks $chip " in the top and $copies partitions"
    finish
}

# Inputs
set def_file $::env(DEF)
set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
if {$level eq "twe_top"} {
    lappend lefs $::env(BLOCK_LEF)
} elseif {$level ne "twe_partition"} {
    puts "FAIL inputs: unknown level $level"
    exit 1
}
foreach file [concat $lefs [list $def_file]] {
    if {![file readable $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    puts "FAIL inputs: $def_file not read, $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

# Cell counts and areas
# Fill cells (fillers and decaps, class CORE SPACER) and tap cells are left
# out of every standard-cell figure, while tie cells count.
# Hold repair names each buffer it inserts holdN, and most of them are delay
# cells (HB*). Other repairs also size some of their own buffers to delay
# cells, and a few holdN buffers end up as plain BUF cells, so both rules are
# counted: hold buffers by name and delay cells by master.
set slvt_pattern "_ASAP7_75t_[lindex $vt_flavours end]\$"
set figures [dict create cells 0 cell_area 0.0 fill 0 taps 0 tap_area 0.0 macro_area 0.0 \
    hold_cells 0 hold_area 0.0 delay_cells 0 delay_area 0.0 delay_unnamed 0 slvt_cells 0 partitions 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        if {$name eq "twe_partition"} {
            dict incr figures partitions
        }
        continue
    }
    if {$type eq "CORE_SPACER" || $name in $fill_cells} {
        dict incr figures fill
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        dict incr figures taps
        dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    set hold [regexp {^hold[0-9]+$} [$inst getName]]
    if {$hold} {
        dict incr figures hold_cells
        dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    foreach pattern $hold_cells {
        if {[string match $pattern $name]} {
            dict incr figures delay_cells
            dict set figures delay_area [expr {[dict get $figures delay_area] + $area}]
            if {!$hold} {
                dict incr figures delay_unnamed
            }
            break
        }
    }
    if {[regexp $slvt_pattern $name]} {
        dict incr figures slvt_cells
    }
}

# The chip run adds these up, four partitions and the top.
if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
    set out [open $::env(FIGURES) w]
    puts $out $figures
    close $out
}

if {$level eq "twe_partition"} {
    check "outline aspect" "1.4 to 1.6" {
        set width [um [$die dx]]
        set height [um [$die dy]]
        set ratio [expr {$width / $height}]
        list [expr {$ratio >= 1.4 && $ratio <= 1.6}] [format "%.3f x %.3f um, %.3f to 1" $width $height $ratio]
    }

    # The same definition and limit as at placement: cells, taps and macros
    # over the core, without fill. The clock tree, hold buffers and repair
    # were budgeted into the 66% when the outline was sized, so the routed
    # partition must still be inside it.
    check "utilization" "at most 66.5%" {
        set cells [expr {[dict get $figures cell_area] + [dict get $figures tap_area]}]
        set macro_area [dict get $figures macro_area]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set utilization [expr {100 * ($cells + $macro_area) / $core_area}]
        list [expr {$cells > 0 && $utilization <= 66.5}] \
            [format "%.1f%%, cells %.0f and macros %.0f of %.0f um2" $utilization $cells $macro_area $core_area]
    }
} else {
    # Partitions are stacked in pairs on each side of the spine, so a channel
    # is the gap between two partitions on the same side.
    check "partition channels" "at most 8 um on each side" {
        set centre [expr {[$die xMin] + [$die xMax]}]
        set sides [dict create west {} east {}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "twe_partition"} continue
            set box [$inst getBBox]
            set side [expr {[$box xMin] + [$box xMax] < $centre ? "west" : "east"}]
            dict lappend sides $side [list [$box yMin] [$box yMax]]
        }
        set channels {}
        set figure {}
        foreach side {west east} {
            set spans [lsort -integer -index 0 [dict get $sides $side]]
            if {[llength $spans] < 2} {
                error "[llength $spans] partitions on the $side side"
            }
            foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
                set channel [um [expr {[lindex $upper 0] - [lindex $lower 1]}]]
                lappend channels $channel
                lappend figure [format "%s %.3f um" $side $channel]
            }
        }
        list [expr {[tcl::mathfunc::min {*}$channels] >= 0 && [tcl::mathfunc::max {*}$channels] <= 8.0}] [join $figure ", "]
    }
}

share_checks $figures ""
finish

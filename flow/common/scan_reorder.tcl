# Scan chains reordered along the clock tree
# Links between flops on different leaves of a deep tree miss hold by the
# derates on the branches that they do not share, and at the top they took
# 25,000 hold buffers, most of all the repairs added. Each chain keeps its
# flops, its first and its last, and in between it takes the flops one leaf
# at a time, the leaves in order of distance. Links that repair had buffered
# are joined straight to the flop before, and the buffers left without a load
# are removed. A chain that passes an odd number of inverters between two
# flops is left as it is, so that no chain changes its polarity.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Flop or port before a scan input, through buffers and inverters, with the
# number of inverters passed
proc scan_source {net} {
    set inverters 0
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverters]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst $inverters]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return {}
        }
        if {[string match INV* $master]} {
            incr inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Greedy walk through points, from a start point
proc nearest_order {items start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set gap [distance $here [lindex $item 1]]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set here [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

# Chains as found: next flop after each flop, first flop after each port
set next_of [dict create]
set first_of [dict create]
set odd_chains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set source [scan_source $net]
    if {![llength $source]} continue
    lassign $source kind from inverters
    if {$kind eq "port"} {
        dict set first_of $from $inst
    } else {
        dict set next_of $from $inst
    }
    if {$inverters % 2} {
        dict set odd_chains $inst 1
    }
}

set report [open $report_dir/${level}_scan_reorder.txt w]
set relinked 0
dict for {port first} $first_of {
    set chain [list $first]
    while {[dict exists $next_of [lindex $chain end]]} {
        lappend chain [dict get $next_of [lindex $chain end]]
    }
    set odd 0
    foreach flop $chain {
        if {[dict exists $odd_chains $flop]} {
            set odd 1
        }
    }
    if {$odd || [llength $chain] < 4} {
        puts $report [format "%-14s %5d flops, left as stitched" $port [llength $chain]]
        continue
    }

    # Middle flops by leaf
    set leaves [dict create]
    foreach flop [lrange $chain 1 end-1] {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set groups {}
    dict for {net flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            lassign [location $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend groups [list $flops [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]]
    }
    set order [list $first]
    set here [location $first]
    foreach flops [nearest_order $groups $here] {
        set members [lmap flop $flops { list $flop [location $flop] }]
        foreach flop [nearest_order $members $here] {
            lappend order $flop
            set here [location $flop]
        }
    }
    lappend order [lindex $chain end]

    # Links
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set input [$to findITerm SI]
        set output [[$from findITerm QN] getNet]
        if {[$input getNet] ne $output} {
            $input disconnect
            $input connect $output
            incr relinked
        }
    }
    puts $report [format "%-14s %5d flops on %4d leaves" $port [llength $chain] [dict size $leaves]]
}

# Buffers and inverters left without a load
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
puts $report "links changed: $relinked, buffers and inverters removed: $removed"
close $report

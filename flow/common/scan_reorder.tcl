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
source flow/common/scan_chains.tcl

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

set report [open $report_dir/${level}_scan_reorder.txt w]
set relinked 0
foreach {port chain odd} [scan_chains] {
    set first [lindex $chain 0]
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

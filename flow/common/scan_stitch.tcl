# Scan chains stitched by location after global placement
# Each chain holds the scan flops of one clock, cut into bands along y and
# walked column by column, up one column and down the next. SDFH has only QN,
# so every chain inverts at each flop. The RTL drives the scan outputs with
# constants; those ties are taken off the ports here.

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Scan flops by clock port
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops_of $port [list $inst $x $y]
}

# Orders flops in columns of 10 um, up one column and down the next.
proc walk {flops} {
    set column [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_chain"]
        $bterm connect $net
    }
    return $net
}

# Links one chain from scan_in[chain] to scan_out[chain]. A chain must not end
# on the first stage of a synchronizer, so such a flop moves one place up.
proc stitch {chain flops} {
    set block [ord::get_db_block]
    if {[llength $flops] > 1 && [string match {*.stage1$*} [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end [lindex $flops end]]
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    [[lindex $flops 0] findITerm SI] connect [port_net "scan_in\[$chain\]"]
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        [$to findITerm SI] connect [[$from findITerm QN] getNet]
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect [[[lindex $flops end] findITerm QN] getNet]
    if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
        foreach iterm [$tie getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
    }
}

# Bands along y, of nearly equal length
proc bands {flops count} {
    set sorted [lsort -integer -index 2 $flops]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        lappend result [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    }
    return $result
}

set report [open $report_dir/${level}_chains.txt w]
set chain 0
foreach {port count} $chain_plan {
    foreach band [bands [dict get $flops_of $port] $count] {
        set ordered [walk $band]
        stitch $chain $ordered
        puts $report [format "chain %2d  %-10s %5d flops" $chain $port [llength $ordered]]
        incr chain
    }
}
close $report

# Scan chains as stitched in the database
# Procedures shared by the chain reordering along the clock tree and the
# top's chain-end step on the routed layout.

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
        if {![regexp {^(BUF|INV|HB)} $master]} {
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

# The chains as found, as a flat list of scan input port, flops in order, and
# whether any link passes an odd number of inverters: the next flop after
# each flop, the first after each port, in the database's instance order.
proc scan_chains {} {
    set next_of [dict create]
    set first_of [dict create]
    set odd_flops [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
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
            dict set odd_flops $inst 1
        }
    }
    set chains {}
    dict for {port first} $first_of {
        set chain [list $first]
        while {[dict exists $next_of [lindex $chain end]]} {
            lappend chain [dict get $next_of [lindex $chain end]]
        }
        set odd 0
        foreach flop $chain {
            if {[dict exists $odd_flops $flop]} {
                set odd 1
            }
        }
        lappend chains $port $chain $odd
    }
    return $chains
}

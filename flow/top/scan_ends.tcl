# Scan chain ends away from the moved boundary groups, on the routed layout
#
# Sign-off holds every register on a chip port path to within its port skew
# of the clock's mean arrival, the scan ports in shift included. The global
# route stage moves the clocks of the spine's register groups at the
# partition pins up the tree (groute_clock.tcl), and in run S21 of the R20
# layout two chains started or ended inside such a group: the first flop
# after scan_in[1] and the last before scan_out[3], 69.9 ps early at SS and
# 43.3 ps at FF against the limit of 34.48 ps.
#
# Moving the end at the stitching or the tree changes every later repair
# (a rebuild from the tree with the ends moved ended at -93.4 ps of setup at
# SS, against +8.7 ps for R20, run E25), so the ends move here, on the routed
# layout, with the fewest nets changed: an end flop that is a boundary
# register changes places in its chain with the nearest flop that is not.
# The new first flop takes the scan input's net, the end's path to the scan
# output moves to the new last flop, and the links around the two flops are
# joined straight from flop to flop, their former hold buffers removed. The
# routed repair that follows mends hold on the new links. Every net whose
# pins change loses its wires, to be routed again.

source flow/common/scan_chains.tcl

# Whether a flop may stand at a chain's start (or, with last, its end): not
# named in excluded (a dict keyed by clock pin), and not a synchronizer's
# first stage at the end
proc may_end {flop last excluded} {
    if {[dict exists $excluded [string map {\\ {}} [[$flop findITerm CLK] getName]]]} {
        return 0
    }
    if {$last && [string match {*.stage1$*} [$flop getName]]} {
        return 0
    }
    return 1
}

# The chain with its first (index 0) or last (index end) flop swapped for the
# nearest flop in between that may take its place; empty where none may
proc replace_end {chain index excluded} {
    set last [expr {$index eq "end"}]
    set flop [lindex $chain $index]
    set here [location $flop]
    set best -1
    set best_distance -1
    for {set i 1} {$i < [llength $chain] - 1} {incr i} {
        set candidate [lindex $chain $i]
        if {![may_end $candidate $last $excluded]} continue
        set gap [distance $here [location $candidate]]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best $i
            set best_distance $gap
        }
    }
    if {$best < 0} {
        return {}
    }
    set position [expr {$last ? [llength $chain] - 1 : 0}]
    set swapped [lreplace $chain $position $position [lindex $chain $best]]
    lreplace $swapped $best $best $flop
}

# Scan output port that a net reaches through buffers and inverters, or the
# empty string
proc output_port_of {net {depth 0}} {
    if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    if {$depth >= 20} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set port [output_port_of $next [expr {$depth + 1}]]
        if {$port ne ""} {
            return $port
        }
    }
    return ""
}

# Buffers and inverters left without a load behind a net, with their nets
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set net $input
    }
    return $removed
}

# Moves every chain end that excluded names, and writes what it did to
# report. Returns the number of ends moved.
proc move_chain_ends {excluded report} {
    set moved 0
    set touched [dict create]
    set old_inputs {}
    set chains [scan_chains]
    set linked 0
    foreach {port chain odd} $chains {
        incr linked [llength $chain]
    }
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$linked != $flops} {
        error "the [expr {[llength $chains] / 3}] chains found hold $linked of $flops scan flops"
    }
    foreach {port chain odd} $chains {
        set first [lindex $chain 0]
        set last [lindex $chain end]
        set first_ok [may_end $first 0 $excluded]
        set last_ok [may_end $last 1 $excluded]
        if {$first_ok && $last_ok} continue
        if {$odd || [llength $chain] < 4} {
            error "$port: chain of [llength $chain] flops with an odd link starts or ends on a flop that may not end it"
        }
        set port_net [[$first findITerm SI] getNet]
        if {!$first_ok} {
            set chain [replace_end $chain 0 $excluded]
            if {![llength $chain]} {
                error "$port: no flop may start the chain"
            }
            puts $report [format "%-14s start %s for %s" $port [[lindex $chain 0] getName] [$first getName]]
            incr moved
        }
        if {!$last_ok} {
            set chain [replace_end $chain end $excluded]
            if {![llength $chain]} {
                error "$port: no flop may end the chain"
            }
            set new_last [lindex $chain end]
            set old_output [[$last findITerm QN] getNet]
            set new_output [[$new_last findITerm QN] getNet]
            set paths 0
            foreach bterm [$old_output getBTerms] {
                $bterm disconnect
                $bterm connect $new_output
                incr paths
            }
            foreach iterm [$old_output getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                if {[output_port_of [[$inst findITerm Y] getNet]] eq ""} continue
                $iterm disconnect
                $iterm connect $new_output
                incr paths
            }
            if {$paths != 1} {
                error "$port: [$last getName] drives $paths paths to a scan output, not one"
            }
            dict set touched $old_output 1
            dict set touched $new_output 1
            puts $report [format "%-14s end   %s for %s" $port [$new_last getName] [$last getName]]
            incr moved
        }

        # Links whose source flop changed, joined straight to it
        set previous ""
        foreach flop $chain {
            set input [$flop findITerm SI]
            set net [$input getNet]
            set source [scan_source $net]
            if {$previous eq ""} {
                set wanted_kind port
                set wanted_net $port_net
            } else {
                set wanted_kind flop
                set wanted_net [[$previous findITerm QN] getNet]
            }
            set keep [expr {[llength $source] && [lindex $source 0] eq $wanted_kind}]
            if {$keep && $wanted_kind eq "flop"} {
                set keep [expr {[lindex $source 1] eq $previous}]
            }
            if {!$keep} {
                $input disconnect
                $input connect $wanted_net
                dict set touched $net 1
                dict set touched $wanted_net 1
                lappend old_inputs $net
                puts $report [format "%-14s   link %s -> %s" $port [expr {$previous eq "" ? "port" : [$previous getName]}] [$flop getName]]
            }
            set previous $flop
        }
    }

    # Former link buffers left without a load
    set removed 0
    foreach net $old_inputs {
        if {[dict exists $touched $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
            set driver [driver_of $net]
            if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
                set loads [llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
                if {$loads == 0} {
                    dict unset touched $net
                    incr removed [remove_unloaded $net]
                }
            }
        }
    }
    # The rest lose their wires, to be routed again
    dict for {net -} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "chain ends moved: $moved, nets routed again: [dict size $touched], link buffers removed: $removed"
    return $moved
}

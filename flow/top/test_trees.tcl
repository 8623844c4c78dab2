# Weak buffers on the test controls' trees and on the north-edge port paths
#
# Case analysis holds scan_en and test_mode constant in func, so repairs
# after global placement leave their trees alone. In run S4 of the R13
# layout, 22 SE pins in writer 1's receive FIFO reached 351 to 367 ps at SS on
# sign-off's extraction, over the 320 ps limit, behind BUFx2 repair buffers
# that drove 12 to 20 pins each over long wires.
#
# The same run found cmd_data[1] 10.4 ps short of its capture register and
# axi0_bresp[0] 7.9 ps short, each through BUFx2 slew buffers driving 13 to
# 19 fF at 110 to 155 ps of slew, where the flow's own extraction saw +6 ps.
# Sign-off's wires are slower than the flow's on such long, weakly driven
# nets.
#
# Every buffer and inverter weaker than a drive of 4 on these trees and in the
# combinational fan-out of the north-edge data inputs is brought up to 4, and
# so is every one in the buffer chains that drive the north-edge outputs. In
# run E26 the AXI address outputs missed by up to 72 ps through two BUFx2 slew
# buffers of 83 to 115 ps each, which the routed repair left in place.
# Hold buffers (named hold*) keep their size, since they are there for delay.

# Buffers and inverters of drive below 4, found from the nets of the named
# ports; through_logic also follows other combinational cells.
proc weak_buffers {port_names through_logic} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $port_names {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set seen [dict create]
    set weak {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]] || [$master isBlock] || [$master isSequential]} continue
            dict set seen [$inst getName] 1
            set buffer [regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind drive flavour]
            if {!$buffer && !$through_logic} continue
            if {$buffer && $drive < 4 && ![string match hold* [$inst getName]]} {
                lappend weak [list $inst [dict get {BUF BUFx4f INV INVx4} $kind]_ASAP7_75t_$flavour]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $weak
}

# Buffers and inverters of drive below 4 in the chains that drive the named
# output ports, up to the first cell that is neither
proc weak_drivers {port_names} {
    set block [ord::get_db_block]
    set weak {}
    foreach name $port_names {
        set net [[$block findBTerm $name] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind drive flavour]} break
            if {$drive < 4 && ![string match hold* [$inst getName]]} {
                lappend weak [list $inst [dict get {BUF BUFx4f INV INVx4} $kind]_ASAP7_75t_$flavour]
            }
            set net "NULL"
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        }
    }
    return $weak
}

proc port_names {patterns {direction INPUT}} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne $direction} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Swaps each weak buffer to its drive-4 twin; returns the count by group.
proc strengthen {label weak} {
    set db [ord::get_db]
    foreach pair $weak {
        lassign $pair inst master_name
        $inst swapMaster [$db findMaster $master_name]
    }
    puts [format "strengthened %-28s %4d buffers and inverters" $label [llength $weak]]
    return [llength $weak]
}

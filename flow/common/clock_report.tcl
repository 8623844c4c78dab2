# Clock arrival by sink group: insertion, spread and mean at each corner

# Midway between early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list [expr {($early + $late) / 2.0}] $late]
    }
    return {}
}

# Sink groups of a level, as lists of pins
proc clock_sink_groups {} {
    set groups [dict create]
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        switch -glob $master {
            SDFH* - DFF* {
                dict lappend groups flops [get_pins -of_objects $inst -filter "name == CLK"]
            }
            fakeram_256x128 {
                dict lappend groups banks [get_pins -of_objects $inst -filter "name == clk"]
            }
            fakeregfile_64x64 {
                foreach name {rclk wclk} {
                    dict lappend groups queue [get_pins -of_objects $inst -filter "name == $name"]
                }
            }
            twe_partition {
                dict lappend groups partitions [get_pins -of_objects $inst -filter "name == clk"]
            }
        }
    }
    return $groups
}

# Writes one line a group and corner. Pixel-clock flops are left out: only
# pins that the core clock reaches count.
proc report_clock_groups {file {corners {}}} {
    if {![llength $corners]} {
        set corners [lmap scene [sta::scenes] { $scene name }]
    }
    set out [open $file w]
    puts $out [format "%-11s %-6s %6s %9s %9s %9s %9s %9s" group corner pins min mean max spread insertion]
    dict for {group pins} [clock_sink_groups] {
        foreach corner $corners {
            set values {}
            set latest 0.0
            foreach pin $pins {
                set arrival [clock_arrival $pin $corner]
                if {![llength $arrival]} continue
                lappend values [lindex $arrival 0]
                set latest [expr {max($latest, [lindex $arrival 1])}]
            }
            if {![llength $values]} continue
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-11s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $group $corner [llength $values] $low $mean $high [expr {$high - $low}] $latest]
        }
    }
    puts $out "\nps; arrival midway between early and late, insertion the latest late arrival"
    with_output_to_variable text report_clock_skew
    puts $out $text
    with_output_to_variable text report_clock_latency
    puts $out $text
    close $out
}

# Worst slew at the clock pins of registers and macros
proc clock_pin_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_register_clock]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin
}

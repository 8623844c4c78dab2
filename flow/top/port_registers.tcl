# Registers on port paths, and their clock arrival against the clock's mean

# Clock pins of the registers on the paths of the data ports that match a
# pattern: a dict from pin name to capture (an input port reaches it) or
# launch. Clocks, resets and test controls are left out, since the walk would
# follow a reset through its synchronizer's clear arc to every register
# behind it.
proc port_registers {{ports *}} {
    set found [dict create]
    set skipped [lmap source [join [lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $source }]
    lappend skipped rst_n scan_en test_mode
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $skipped || [string match pix*_rst_n $name] || ![string match $ports $name]} continue
        foreach pin [get_fanout -from $port -endpoints_only] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                dict set found [get_full_name $clock_pin] capture
            }
        }
    }
    foreach port [all_outputs] {
        if {![string match $ports [get_full_name $port]]} continue
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            if {![dict exists $found $name]} {
                dict set found $name launch
            }
        }
    }
    return $found
}

# Midway between early and late arrival of the clock's rising edge
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

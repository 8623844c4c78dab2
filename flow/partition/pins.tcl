# Partition pins, all on the east edge facing the spine

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

# Spreads pins evenly over one stretch of the east edge, south to north.
proc place_east {names low high} {
    global die_width
    set pitch [expr {($high - $low) / [llength $names]}]
    set y [expr {$low + $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

set middle [expr {$die_height / 2}]
set south_end [expr {0.42 * $die_height}]
set north_start [expr {0.58 * $die_height}]

# Pixel beats from the FIFOs at the south end
place_east [port_names {in0_* in1_*}] 1.0 $south_end

# Register bus, reset and test pins on either side of the clock
set control [port_names {reg_* rst_n scan_* test_mode}]
set half [expr {[llength $control] / 2}]
place_east [lrange $control 0 [expr {$half - 1}]] $south_end [expr {$middle - 0.5}]
place_pin -pin_name clk -layer M4 -location [list $die_width $middle] -force_to_die_boundary
place_east [lrange $control $half end] [expr {$middle + 0.5}] $north_start

# Descriptors and beats at the north end, next to the packer
place_east [port_names {tile_* beat_*}] $north_start [expr {$die_height - 1.0}]

# Top pins on the spine's south and north edges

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

# Stretches of an edge that a layer's supply straps cover, in um, widened
# by a spacing on each side. The straps stop short of the die edge, so those
# that end within 2 um of it count.
proc strap_spans {layer edge} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edge_y [expr {$edge eq "south" ? 0 : [[$block getDieArea] yMax]}]
    set spacing 0.1
    set reach [expr {round(2.0 * $dbu)}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                if {[$wire yMin] > $edge_y + $reach || [$wire yMax] < $edge_y - $reach} continue
                lappend spans [list [expr {double([$wire xMin]) / $dbu - $spacing}] \
                    [expr {double([$wire xMax]) / $dbu + $spacing}]]
            }
        }
    }
    lsort -real -index 0 $spans
}

# Free stretches of [low, high] between the straps
proc free_stretches {layer edge low high} {
    set free {}
    set start $low
    foreach span [strap_spans $layer $edge] {
        lassign $span from to
        if {$to <= $start || $from >= $high} continue
        if {$from > $start} {
            lappend free [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
        lappend free [list $start $high]
    }
    return $free
}

# Spreads pins evenly over one stretch of an edge, west to east, on M5 and M7
# in turn so that each layer keeps twice the pitch. On each layer the pins go
# on the free length alone. Straps left 23 pins without access to the router.
proc place_along {names edge low high} {
    global die_height
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set layers {M5 M7}
    foreach layer $layers index {0 1} {
        set pins {}
        foreach name $names position [lsearch -all $names *] {
            if {$position % 2 == $index} {
                lappend pins $name
            }
        }
        if {![llength $pins]} continue
        set stretches [free_stretches $layer $edge $low $high]
        set length 0.0
        foreach stretch $stretches {
            set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
        }
        set pitch [expr {$length / [llength $pins]}]
        set offset [expr {$pitch / 2}]
        set stretch 0
        foreach name $pins {
            while {$offset > [lindex $stretches $stretch 1] - [lindex $stretches $stretch 0]} {
                set offset [expr {$offset - ([lindex $stretches $stretch 1] - [lindex $stretches $stretch 0])}]
                incr stretch
            }
            set x [expr {[lindex $stretches $stretch 0] + $offset}]
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
            set offset [expr {$offset + $pitch}]
        }
    }
}

set spine_middle [expr {($spine_west + $spine_east) / 2}]
set edge_room 1.0

# South: pixel ports 0 to 3 in the west half, 4 to 7 in the east half, with
# the scan ports between them
set west_pixels [port_names {pix0_* pix1_* pix2_* pix3_*}]
set east_pixels [port_names {pix4_* pix5_* pix6_* pix7_*}]
set test [port_names {scan_* test_mode}]
set pixel_share [expr {($spine_width - 2 * $edge_room) / ([llength $west_pixels] + [llength $east_pixels] + [llength $test])}]
set test_low [expr {$spine_middle - $pixel_share * [llength $test] / 2}]
set test_high [expr {$spine_middle + $pixel_share * [llength $test] / 2}]
place_along $west_pixels south [expr {$spine_west + $edge_room}] $test_low
place_along $test south $test_low $test_high
place_along $east_pixels south $test_high [expr {$spine_east - $edge_room}]

# North: AXI manager 0 in the west half, manager 1 in the east half, and the
# command and response streams with the clock between them. rst_n stands
# among them, because it drops the handshake outputs on this edge at once,
# within one core period less their 310 ps budget.
set manager0 [port_names {axi0_*}]
set manager1 [port_names {axi1_*}]
set commands [port_names {cmd_* rsp_* rst_n}]
set half [expr {[llength $commands] / 2}]
set share [expr {($spine_width - 2 * $edge_room) / ([llength $manager0] + [llength $manager1] + [llength $commands] + 1)}]
set commands_low [expr {$spine_middle - $share * ([llength $commands] + 1) / 2}]
set commands_high [expr {$spine_middle + $share * ([llength $commands] + 1) / 2}]
place_along $manager0 north [expr {$spine_west + $edge_room}] $commands_low
place_along [lrange $commands 0 [expr {$half - 1}]] north $commands_low [expr {$spine_middle - $share / 2}]
place_pin -pin_name clk -layer M7 -location [list $spine_middle $die_height] -force_to_die_boundary
place_along [lrange $commands $half end] north [expr {$spine_middle + $share / 2}] $commands_high
place_along $manager1 north $commands_high [expr {$spine_east - $edge_room}]

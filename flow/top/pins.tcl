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

# Spreads pins evenly over one stretch of an edge, west to east, on M5 and M7
# in turn so that each layer keeps twice the pitch.
proc place_along {names edge low high} {
    global die_height
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set pitch [expr {($high - $low) / [llength $names]}]
    set x [expr {$low + $pitch / 2}]
    set layers {M5 M7}
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
            -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
}

set spine_middle [expr {($spine_west + $spine_east) / 2}]
set edge_room 1.0

# South: pixel ports 0 to 3 in the west half, 4 to 7 in the east half, with
# the resets and scan ports between them
set west_pixels [port_names {pix0_* pix1_* pix2_* pix3_*}]
set east_pixels [port_names {pix4_* pix5_* pix6_* pix7_*}]
set test [port_names {rst_n scan_* test_mode}]
set pixel_share [expr {($spine_width - 2 * $edge_room) / ([llength $west_pixels] + [llength $east_pixels] + [llength $test])}]
set test_low [expr {$spine_middle - $pixel_share * [llength $test] / 2}]
set test_high [expr {$spine_middle + $pixel_share * [llength $test] / 2}]
place_along $west_pixels south [expr {$spine_west + $edge_room}] $test_low
place_along $test south $test_low $test_high
place_along $east_pixels south $test_high [expr {$spine_east - $edge_room}]

# North: AXI manager 0 in the west half, manager 1 in the east half, and the
# command and response streams with the clock between them
set manager0 [port_names {axi0_*}]
set manager1 [port_names {axi1_*}]
set commands [port_names {cmd_* rsp_*}]
set half [expr {[llength $commands] / 2}]
set share [expr {($spine_width - 2 * $edge_room) / ([llength $manager0] + [llength $manager1] + [llength $commands] + 1)}]
set commands_low [expr {$spine_middle - $share * ([llength $commands] + 1) / 2}]
set commands_high [expr {$spine_middle + $share * ([llength $commands] + 1) / 2}]
place_along $manager0 north [expr {$spine_west + $edge_room}] $commands_low
place_along [lrange $commands 0 [expr {$half - 1}]] north $commands_low [expr {$spine_middle - $share / 2}]
place_pin -pin_name clk -layer M7 -location [list $spine_middle $die_height] -force_to_die_boundary
place_along [lrange $commands $half end] north [expr {$spine_middle + $share / 2}] $commands_high
place_along $manager1 north $commands_high [expr {$spine_east - $edge_room}]

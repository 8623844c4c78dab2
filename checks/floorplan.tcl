# Floorplan, pin, layer and scan check of one placed level

source flow/common/platform.tcl

set level $::env(LEVEL)
set def_file $::env(DEF)
set failures 0

# Runs one measurement, which returns {pass figure}. A measurement that
# errors out counts as a failure.
proc check {name limit body} {
    global failures
    if {[catch {uplevel 1 $body} result] || [llength $result] != 2} {
        puts "FAIL $name: not measured, [lindex [split $result \n] 0] ($limit)"
        incr failures
        return
    }
    lassign $result pass figure
    if {$pass} {
        puts "PASS $name: $figure"
    } else {
        puts "FAIL $name: $figure ($limit)"
        incr failures
    }
}

# Inputs
set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
if {$level eq "twe_top"} {
    lappend lefs $::env(BLOCK_DIR)/twe_partition.lef
} elseif {$level ne "twe_partition"} {
    puts "FAIL inputs: unknown level $level"
    exit 1
}
set settings_file flow/[dict get {twe_partition partition twe_top top} $level]/settings.tcl
foreach file [concat $lefs [list $def_file $settings_file]] {
    if {![file readable $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    puts "FAIL inputs: $def_file not read, $message"
    exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lmap entry [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]] { lindex $entry 1 }
}

proc signal_pins {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc on_edge {rect edge} {
    global die
    switch $edge {
        north { expr {[$rect yMax] == [$die yMax]} }
        south { expr {[$rect yMin] == [$die yMin]} }
        east { expr {[$rect xMax] == [$die xMax]} }
        west { expr {[$rect xMin] == [$die xMin]} }
        default { return 1 }
    }
}

# Pins named by the patterns, with their centres from low to high um along
# the axis, and on the given die edge if one is given
proc pin_group {patterns axis low high {edge ""}} {
    set centres {}
    set misplaced 0
    foreach bterm [signal_pins] {
        if {![matches [$bterm getName] $patterns]} continue
        set box [$bterm getBBox]
        set centre [um [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]]
        lappend centres $centre
        if {$centre < $low || $centre > $high || ![on_edge $box $edge]} {
            incr misplaced
        }
    }
    if {![llength $centres]} {
        return [list 0 "no pins found"]
    }
    set where [expr {$edge eq "" ? "" : " on the $edge edge"}]
    set figure [format "%d of %d%s, %s %.3f to %.3f um" [expr {[llength $centres] - $misplaced}] \
        [llength $centres] $where $axis [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
    list [expr {$misplaced == 0}] $figure
}

# Side of an instance on which its signal pins lie, after orientation
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    expr {2 * $sum / $count > [$box xMin] + [$box xMax] ? "east" : "west"}
}

proc highest_pin_level {bterms} {
    set highest 0
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    return $highest
}

proc highest_wire_level {nets} {
    set highest 0
    set decoder [odb::dbWireDecoder]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
                set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
    return $highest
}

# Highest layer of the flow's signal and clock layer settings
proc settings_level {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set highest 0
    foreach kind {signal clock} {
        if {![regexp "set ${kind}_layers\\s+M\\d+-M(\\d+)" $text -> level]} {
            error "no ${kind}_layers in $file"
        }
        set highest [expr {max($highest, $level)}]
    }
    return $highest
}

proc routing_layers {nets highest_allowed} {
    global settings_file
    set settings [settings_level $settings_file]
    set wires [highest_wire_level $nets]
    set wire_figure [expr {$wires ? "wires up to M$wires" : "no wires"}]
    list [expr {$settings <= $highest_allowed && $wires <= $highest_allowed}] \
        "settings up to M$settings, $wire_figure"
}

# Scan
# Flops are the sequential cells other than clock gates; a scan flop has SI.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    if {[$master findMTerm SI] ne "NULL"} {
        lappend scan_flops $inst
    } else {
        lappend plain_flops $inst
    }
}

# Buffers and inverters, which a chain may pass through, by their output pin
set repeater_output [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] || [$master isBlock]} continue
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { lappend inputs [$mterm getName] }
                OUTPUT { lappend outputs [$mterm getName] }
            }
        }
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
            dict set repeater_output [$master getName] [lindex $outputs 0]
        }
    }
}

# Scan elements that a net reaches through buffers and inverters: flop SI
# pins, partition scan_in pins and scan_out ports
proc scan_loads {net} {
    global repeater_output
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [$master isSequential]} {
                lappend loads [list flop $iterm]
            } elseif {[$master isBlock] && [string match {scan_in\[*} $pin]} {
                lappend loads [list partition $iterm]
            } elseif {[dict exists $repeater_output [$master getName]]} {
                set next [[$inst findITerm [dict get $repeater_output [$master getName]]] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $loads
}

# Follows one chain from its scan_in port. Returns the scan_out port reached
# (or "broken"), the flops in order and the partition pins passed.
proc follow_chain {port} {
    set flops {}
    set partitions {}
    set net [$port getNet]
    set steps [llength [[ord::get_db_block] getInsts]]
    while {$net ne "NULL" && [incr steps -1] > 0} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        lassign [lindex $loads 0] kind object
        switch $kind {
            port {
                return [list [$object getName] $flops $partitions]
            }
            partition {
                set inst [$object getInst]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
                lappend partitions [list [$inst getName] $index]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            flop {
                set inst [$object getInst]
                lappend flops $inst
                set net NULL
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
    }
    list broken $flops $partitions
}

# Chains from every scan_in port, in port order
proc trace_chains {} {
    set ports [lmap bterm [signal_pins] {
        if {![string match {scan_in\[*} [$bterm getName]]} continue
        set bterm
    }]
    set chains {}
    foreach port $ports {
        regexp {\[(\d+)\]} [$port getName] -> index
        lappend chains [list $index {*}[follow_chain $port]]
    }
    lsort -integer -index 0 $chains
}

proc stitching {flops} {
    set connected 0
    foreach flop $flops {
        if {[[$flop findITerm SI] getNet] ne "NULL"} {
            incr connected
        }
    }
    set figure [format "SI connected on %d of %d scan flops" $connected [llength $flops]]
    list [expr {[llength $flops] > 0 && $connected == [llength $flops]}] $figure
}

# Scan flops on the chains, each exactly once
proc chained {chains flops} {
    set seen [dict create]
    set repeated 0
    foreach chain $chains {
        foreach flop [lindex $chain 2] {
            if {[dict exists $seen $flop]} {
                incr repeated
            }
            dict set seen $flop 1
        }
    }
    set missing 0
    foreach flop $flops {
        if {![dict exists $seen $flop]} {
            incr missing
        }
    }
    set figure [format "%d of %d scan flops on a chain, %d on two" \
        [expr {[llength $flops] - $missing}] [llength $flops] $repeated]
    list [expr {[llength $flops] > 0 && $missing == 0 && $repeated == 0}] $figure
}

if {$level eq "twe_partition"} {
    set banks [instances_of fakeram_256x128]
    set queues [instances_of fakeregfile_64x64]
    set macros [concat $banks $queues]

    check "outline aspect" "1.4 to 1.6" {
        set ratio [expr {$die_width / $die_height}]
        list [expr {$ratio >= 1.4 && $ratio <= 1.6}] [format "%.3f x %.3f um, %.3f to 1" $die_width $die_height $ratio]
    }

    # The 66% is the finished partition's: the outline is sized so that the
    # synthesized cells, the scan swap, 15% for tree, hold and repair, and the
    # macros fill 66% of the core. Tap cells are left out of that sizing, so
    # they get half a point here. Fillers are not counted.
    check "utilization" "at most 66.5%" {
        set cells 0.0
        set macro_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER"} continue
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $area}]
            } else {
                set cells [expr {$cells + $area}]
            }
        }
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set utilization [expr {100 * ($cells + $macro_area) / $core_area}]
        list [expr {$cells > 0 && $utilization <= 66.5}] \
            [format "%.1f%%, cells %.0f and macros %.0f of %.0f um2" $utilization $cells $macro_area $core_area]
    }

    check "macros" "16 fakeram_256x128 and 4 fakeregfile_64x64" {
        list [expr {[llength $banks] == 16 && [llength $queues] == 4}] \
            "[llength $banks] fakeram_256x128, [llength $queues] fakeregfile_64x64"
    }

    # A gap to the core edge narrower than one row holds no cells, so the
    # macro counts as on the edge. Port 0 owns banks 0 to 7 and port 1 banks
    # 8 to 15.
    set edge_gap 0.27
    check "bank rows" "banks 0 to 7 on the south core edge, 8 to 15 on the north" {
        set south {}
        set north {}
        set gaps {0}
        foreach bank $banks {
            regexp {(\d+)} [$bank getName] -> index
            set box [$bank getBBox]
            set south_gap [um [expr {[$box yMin] - [$core yMin]}]]
            set north_gap [um [expr {[$core yMax] - [$box yMax]}]]
            if {$south_gap < $edge_gap} {
                lappend south $index
                lappend gaps $south_gap
            } elseif {$north_gap < $edge_gap} {
                lappend north $index
                lappend gaps $north_gap
            }
        }
        set south [lsort -integer $south]
        set north [lsort -integer $north]
        list [expr {$south eq {0 1 2 3 4 5 6 7} && $north eq {8 9 10 11 12 13 14 15}}] \
            [format "south %d (banks %s), north %d (banks %s), edge gaps up to %.3f um" \
                [llength $south] $south [llength $north] $north [tcl::mathfunc::max {*}$gaps]]
    }

    # Each bank needs the nearest bank on its pin side, in the same row, to
    # face back across the channel.
    check "bank pairs" "pins facing a partner across at least 14 um" {
        set channels {}
        set unpaired {}
        foreach bank $banks {
            set side [pin_side $bank]
            set box [$bank getBBox]
            set partner ""
            set gap 1e12
            foreach other $banks {
                set other_box [$other getBBox]
                if {$other eq $bank || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
                set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
                if {$distance >= 0 && $distance < $gap} {
                    set gap $distance
                    set partner $other
                }
            }
            if {$partner eq "" || [pin_side $partner] eq $side || [um $gap] < 14.0} {
                lappend unpaired "[$bank getName] ($side)"
            } else {
                lappend channels [um $gap]
            }
        }
        if {[llength $unpaired] || ![llength $channels]} {
            list 0 "unpaired: [join $unpaired {, }]"
        } else {
            list 1 [format "%d banks in facing pairs, channels %.3f to %.3f um" [llength $channels] \
                [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
        }
    }

    check "macro spacing" "on a core edge or at least 14 um from every other macro" {
        set on_edge 0
        set clear {}
        set crowded {}
        foreach macro $macros {
            set box [$macro getBBox]
            set edge_distance [um [tcl::mathfunc::min [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]]
            if {$edge_distance < $edge_gap} {
                incr on_edge
                continue
            }
            set nearest 1e12
            foreach other $macros {
                if {$other eq $macro} continue
                set other_box [$other getBBox]
                set dx [expr {max(0, [$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
                set dy [expr {max(0, [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
                set nearest [expr {min($nearest, hypot($dx, $dy))}]
            }
            if {[um $nearest] < 14.0} {
                lappend crowded [format "%s %.3f um" [$macro getName] [um $nearest]]
            } else {
                lappend clear [um $nearest]
            }
        }
        set figure "$on_edge on a core edge, [llength $clear] clear"
        if {[llength $crowded]} {
            append figure ", too close: [join $crowded {, }]"
        }
        list [expr {[llength $macros] > 0 && ![llength $crowded]}] $figure
    }

    check "payload queue" "all in the north-east quarter" {
        set inside 0
        set corner_x {}
        set corner_y {}
        foreach queue $queues {
            set box [$queue getBBox]
            lappend corner_x [um [$box xMin]]
            lappend corner_y [um [$box yMin]]
            if {[$box xMin] >= $centre_x && [$box yMin] >= $centre_y} {
                incr inside
            }
        }
        list [expr {[llength $queues] > 0 && $inside == [llength $queues]}] \
            [format "%d of %d, x from %.3f um, y from %.3f um" $inside [llength $queues] \
                [tcl::mathfunc::min {*}$corner_x] [tcl::mathfunc::min {*}$corner_y]]
    }

    check "pin edge" "every signal pin on the east edge" {
        pin_group * y 0 $die_height east
    }
    check "in0/in1 pins" "south half" {
        pin_group {in0_* in1_*} y 0 [expr {$die_height / 2}]
    }
    check "tile/beat pins" "north half" {
        pin_group {tile_* beat_*} y [expr {$die_height / 2}] $die_height
    }
    check "clk pin" "middle third" {
        pin_group clk y [expr {$die_height / 3}] [expr {2 * $die_height / 3}]
    }

    check "pin layers" "signal pins up to M6" {
        set highest [highest_pin_level [signal_pins]]
        list [expr {$highest > 0 && $highest <= 6}] "signal pins up to M$highest"
    }

    # The partition leaves M7 and above to the spine, supply straps included.
    check "routing layers" "up to M6" {
        routing_layers [$block getNets] 6
    }

    check "supply pins" "all on M6" {
        set layers [dict create]
        set shapes 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr layers [[$box getTechLayer] getName]
                    incr shapes
                }
            }
        }
        set on_top [expr {[dict exists $layers M6] ? [dict get $layers M6] : 0}]
        list [expr {$shapes > 0 && $on_top == $shapes}] \
            "$on_top of $shapes shapes on M6, by layer: [lsort -stride 2 -index 0 $layers]"
    }

    check "scan flops" "no plain flops" {
        list [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
            "[llength $scan_flops] scan flops, [llength $plain_flops] plain"
    }

    check "scan stitching" "SI connected on every scan flop" {
        stitching $scan_flops
    }

    set chains [trace_chains]
    check "scan chains" "8, each from scan_in\[k\] to scan_out\[k\]" {
        set complete 0
        set lengths {}
        foreach chain $chains {
            lassign $chain index end flops partitions
            lappend lengths [llength $flops]
            if {$end eq "scan_out\[$index\]" && [llength $flops] > 0 && ![llength $partitions]} {
                incr complete
            }
        }
        list [expr {[llength $chains] == 8 && $complete == 8}] \
            [format "%d of %d complete, %s to %s flops" $complete [llength $chains] \
                [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
    }

    check "chained flops" "every scan flop on exactly one chain" {
        chained $chains $scan_flops
    }
} else {
    set partitions [instances_of twe_partition]
    set west {}
    set east {}
    foreach partition $partitions {
        set box [$partition getBBox]
        if {[$box xMin] + [$box xMax] < 2 * $centre_x} {
            lappend west $partition
        } else {
            lappend east $partition
        }
    }
    set spine_middle [um $centre_x]
    set spine_west ""
    set spine_east ""
    if {[llength $west] && [llength $east]} {
        set spine_west [um [tcl::mathfunc::max {*}[lmap partition $west { [$partition getBBox] xMax }]]]
        set spine_east [um [tcl::mathfunc::min {*}[lmap partition $east { [$partition getBBox] xMin }]]]
    }

    check "die outline" "spine 60 to 80 um wide, partitions inside the die" {
        set inside 1
        foreach partition $partitions {
            set box [$partition getBBox]
            if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
                set inside 0
            }
        }
        set spine [expr {$spine_east - $spine_west}]
        list [expr {$inside && $spine >= 60.0 && $spine <= 80.0}] \
            [format "%.3f x %.3f um, spine %.3f um wide" $die_width $die_height $spine]
    }

    check "partitions" "4 twe_partition" {
        list [expr {[llength $partitions] == 4 && [llength $west] == 2}] \
            "[llength $partitions] found, [llength $west] west and [llength $east] east of the spine"
    }

    check "partition orientation" "R0 west of the spine, MY east" {
        set west_orientations [lmap partition $west { $partition getOrient }]
        set east_orientations [lmap partition $east { $partition getOrient }]
        set right [expr {[llength $partitions] > 0 && [lsort -unique $west_orientations] eq "R0" && [lsort -unique $east_orientations] eq "MY"}]
        list $right "west $west_orientations, east $east_orientations"
    }

    check "partition pin edges" "pins on the edge facing the spine" {
        set facing 0
        foreach partition $west {
            if {[pin_side $partition] eq "east"} {
                incr facing
            }
        }
        foreach partition $east {
            if {[pin_side $partition] eq "west"} {
                incr facing
            }
        }
        list [expr {[llength $partitions] > 0 && $facing == [llength $partitions]}] "$facing of [llength $partitions] face the spine"
    }

    check "partition gaps" "at most 8 um on each side" {
        set gaps {}
        foreach side [list $west $east] {
            if {[llength $side] != 2} {
                error "[llength $side] partitions on one side"
            }
            lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $side] lower upper
            lappend gaps [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        }
        lassign $gaps west_gap east_gap
        list [expr {$west_gap >= 0 && $west_gap <= 8.0 && $east_gap >= 0 && $east_gap <= 8.0}] \
            [format "west %.3f um, east %.3f um" $west_gap $east_gap]
    }

    check "pixel pins 0-3" "south edge, west half of the spine" {
        pin_group {pix0_* pix1_* pix2_* pix3_*} x $spine_west $spine_middle south
    }
    check "pixel pins 4-7" "south edge, east half of the spine" {
        pin_group {pix4_* pix5_* pix6_* pix7_*} x $spine_middle $spine_east south
    }
    check "axi0 pins" "north edge, west half of the spine" {
        pin_group axi0_* x $spine_west $spine_middle north
    }
    check "axi1 pins" "north edge, east half of the spine" {
        pin_group axi1_* x $spine_middle $spine_east north
    }
    check "command pins" "north edge of the spine" {
        pin_group {cmd_* rsp_* clk} x $spine_west $spine_east north
    }

    check "pin layers" "signal pins up to M7" {
        set highest [highest_pin_level [signal_pins]]
        list [expr {$highest > 0 && $highest <= 7}] "signal pins up to M$highest"
    }

    # M8 and M9 hold the supply mesh, so only signal nets count here.
    check "routing layers" "signals up to M7" {
        set nets [lmap net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set net
        }]
        routing_layers $nets 7
    }

    # Reset synchronizer flops have an asynchronous reset and no scan twin.
    # Their instance names come from the RTL.
    set synchronizer_names {}
    foreach file [glob rtl/*/*.sv] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {- name} [regexp -all -inline {twe_reset_sync\s+(\w+)\s*\(} $text] {
            lappend synchronizer_names $name
        }
    }
    set synchronizer_pattern "(^|\\.)([join [lsort -unique $synchronizer_names] |])\\."
    set synchronizer_flops [lmap flop [concat $scan_flops $plain_flops] {
        if {![regexp $synchronizer_pattern [$flop getName]]} continue
        set flop
    }]

    check "scan flops" "no plain flops outside the reset synchronizers" {
        set others [lmap flop $plain_flops {
            if {$flop in $synchronizer_flops} continue
            set flop
        }]
        list [expr {[llength $scan_flops] > 0 && [llength $others] == 0}] \
            "[llength $scan_flops] scan flops, [llength $plain_flops] plain, [llength $others] of them outside the reset synchronizers"
    }

    set spine_scan_flops [lmap flop $scan_flops {
        if {$flop in $synchronizer_flops} continue
        set flop
    }]
    check "scan stitching" "SI connected on every scan flop" {
        stitching $spine_scan_flops
    }

    # Chains 0 to 11 stay in the spine, and chain 12 + 8k + j is chain j of
    # partition k.
    set chains [trace_chains]
    check "scan chains" "44: 12 in the spine and 32 through the partitions in order" {
        set spine_chains 0
        set partition_chains 0
        set lengths {}
        foreach chain $chains {
            lassign $chain index end flops passed
            if {$end ne "scan_out\[$index\]"} continue
            if {$index < 12 && [llength $flops] > 0 && ![llength $passed]} {
                incr spine_chains
                lappend lengths [llength $flops]
            } elseif {$index >= 12 && [llength $passed] == 1} {
                lassign [lindex $passed 0] name pin
                set partition [lindex $partitions [expr {($index - 12) / 8}]]
                if {$partition ne "" && $name eq [$partition getName] && $pin == ($index - 12) % 8} {
                    incr partition_chains
                }
            }
        }
        set figure [format "%d of %d ports, %d spine chains (%s flops), %d partition chains" \
            [expr {$spine_chains + $partition_chains}] [llength $chains] $spine_chains \
            [join [lsort -integer -unique $lengths] {, }] $partition_chains]
        list [expr {[llength $chains] == 44 && $spine_chains == 12 && $partition_chains == 32}] $figure
    }

    check "chained flops" "every spine scan flop on exactly one chain" {
        chained $chains $spine_scan_flops
    }

    check "reset synchronizers" "flops found, none on a chain" {
        set on_chain 0
        foreach chain $chains {
            foreach flop [lindex $chain 2] {
                if {$flop in $synchronizer_flops} {
                    incr on_chain
                }
            }
        }
        list [expr {[llength $synchronizer_flops] > 0 && $on_chain == 0}] \
            "[llength $synchronizer_flops] flops, $on_chain on a chain"
    }
}

if {$failures} {
    puts "$level: $failures items failed"
    exit 1
}
puts "$level: all items passed"

# Partition floorplan: outline, macros, pins, taps and power grid

source flow/common/views.tcl

read_layout_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design twe_partition
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Cell area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        lassign [master_size SDFHx${size}_ASAP7_75t_$flavour] scan_width scan_height
        set scan_growth [expr {$scan_growth + $scan_width * $scan_height - $area}]
        incr flops
    }
}

# Outline
# The clock tree, hold buffers and timing repair are allowed 15% of the
# scanned cell area. The core is sized for 66% utilization, macros included,
# at 1.5 to 1, and then grown where the bank rows would not fit.
set repair_share 0.15
set utilization 0.66
set aspect 1.5
set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_share)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$core_area / $width}]

lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeregfile_64x64] queue_width queue_height
set channel 14.0
set pair_pitch [expr {2 * $bank_width + $channel}]
set row_length [expr {4 * $pair_pitch}]
set least_height [expr {2 * $bank_height + $channel}]
set least_width [expr {$row_length + 60.0}]

set site_width 0.054
set row_height 0.270
set die_width [expr {ceil(max($width, $least_width) / $site_width) * $site_width}]
set die_height [expr {ceil(max($height, $least_height) / $row_height) * $row_height}]

set outline [open $report_dir/twe_partition_outline.txt w]
puts $outline [format "standard cells %.0f um2 in %d cells, %d flops" $cell_area [llength [$block getInsts]] $flops]
puts $outline [format "scan flops add %.0f um2" $scan_growth]
puts $outline [format "tree, hold and repair allowance %.0f%%: %.0f um2 of placed cells" [expr {100 * $repair_share}] $placed_area]
puts $outline [format "macros %.0f um2" $macro_area]
puts $outline [format "core at %.0f%%: %.0f um2, %.1f x %.1f um at %.1f to 1" [expr {100 * $utilization}] $core_area $width $height $aspect]
puts $outline [format "least for the bank rows: %.1f x %.1f um" $least_width $least_height]
puts $outline [format "outline %.3f x %.3f um, %.1f%% utilization" $die_width $die_height [expr {100 * ($placed_area + $macro_area) / ($die_width * $die_height)}]]
close $outline

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Strip buffer banks
# Port 0's eight banks stand along the south edge and port 1's along the north
# edge, from the west. Each pair faces one 14 um pin channel (MY, then R0),
# and pairs abut on their pinless sides. The clock pin sits at the top end of
# a bank, so the north row is flipped (R180, then MX) to bring its clock pins
# next to the rows; unflipped, they lay 86 um up the channels at the die edge
# and their clock buffers drove 170 ps slews.
set index 0
foreach bank [instances_of fakeram_256x128] {
    set port [expr {$index / 8}]
    set slot [expr {$index % 8}]
    set x [expr {($slot / 2) * $pair_pitch + ($slot % 2) * ($bank_width + $channel)}]
    set y [expr {$port == 0 ? 0.0 : $die_height - $bank_height}]
    set orientation [lindex {{MY R0} {R180 MX}} $port [expr {$slot % 2}]]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
    incr index
}

# Payload queue
# Two by two at the north-east, the columns facing one pin channel, with room
# for the output flops between the queue and the pins. The lower pair keeps a
# channel's width from the upper one, so the rows between them get taps.
# Heights go down to the M4 track grid, on which place_macro puts the pins.
set east_room 20.0
set track 0.048
set upper [expr {floor(($die_height - $queue_height) / $track) * $track}]
set lower [expr {floor(($upper - $queue_height - $channel) / $track) * $track}]
set index 0
foreach queue [instances_of fakeregfile_64x64] {
    set column [expr {$index % 2}]
    set x [expr {$die_width - $east_room - 2 * $queue_width - $channel + $column * ($queue_width + $channel)}]
    set y [expr {$index < 2 ? $upper : $lower}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$queue getName] -location [list $x $y] -orientation $orientation
    incr index
}

# Pins
source flow/partition/pins.tcl

# Taps
# Rows cut to under 14 um, as in the pin channels, would get no tap and are
# dropped.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Blockages over the pin channels and the macro halos
# The global placer knows only the core and the macros, so it put cells in the
# rowless channels, and legalization then moved them up to 90 um away.
proc block_area {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set macros [concat [instances_of fakeram_256x128] [instances_of fakeregfile_64x64]]
foreach macro $macros {
    set box [$macro getBBox]
    block_area [expr {max(0, [microns [$box xMin]] - $halo)}] [expr {max(0, [microns [$box yMin]] - $halo)}] \
        [expr {min($die_width, [microns [$box xMax]] + $halo)}] [expr {min($die_height, [microns [$box yMax]] + $halo)}]
}
foreach left $macros {
    if {[$left getOrient] ne "MY"} continue
    set box [$left getBBox]
    block_area [microns [$box xMax]] [microns [$box yMin]] \
        [expr {[microns [$box xMax]] + $channel}] [microns [$box yMax]]
}

# Power grid
source flow/partition/pdn.tcl

save_stage 2_floorplan

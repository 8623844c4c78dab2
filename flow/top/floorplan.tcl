# Top floorplan: spine, partitions, pins, taps and power grid

source flow/common/views.tcl

read_layout_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design twe_top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Spine width
# The long north-south buses are the south partitions' beats and descriptors,
# the north partitions' pixel beats and the register buses, about 1,100 wires.
# M3, M5 and M7 give 64 vertical tracks per um, and we let the buses take a
# quarter of them, leaving the rest to local logic and supply straps.
set bus_wires 1100
set vertical_tracks [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set bus_share 0.25
set site_width 0.054
set row_height 0.270
set spine_width [expr {ceil($bus_wires / ($bus_share * $vertical_tracks) / 10.0) * 10.0}]
set spine_width [expr {round($spine_width / $site_width) * $site_width}]

# Die
# Two partitions on each side of the spine, 4 um apart.
set partition_master [$db findMaster twe_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partition_gap 4.0
set die_width [expr {2 * $partition_width + $spine_width}]
set die_height [expr {ceil((2 * $partition_height + $partition_gap) / $row_height) * $row_height}]
set spine_west $partition_width
set spine_east [expr {$partition_width + $spine_width}]

set outline [open $report_dir/twe_top_outline.txt w]
puts $outline [format "vertical tracks %.1f per um, buses %d wires at %.0f%% of them" $vertical_tracks $bus_wires [expr {100 * $bus_share}]]
puts $outline [format "spine %.3f um wide, from x = %.3f to %.3f" $spine_width $spine_west $spine_east]
puts $outline [format "partition %.3f x %.3f um, %.1f um apart on each side" $partition_width $partition_height $partition_gap]
puts $outline [format "die %.3f x %.3f um" $die_width $die_height]
close $outline

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
# 0 south-west and 1 north-west stand R0; 2 south-east and 3 north-east stand
# MY, so that every pin edge faces the spine with the same pin order.
set north_y [expr {$die_height - $partition_height}]
set places [list \
    [list 0 0 R0] \
    [list 0 $north_y R0] \
    [list $spine_east 0 MY] \
    [list $spine_east $north_y MY]]
set index 0
foreach partition [instances_of twe_partition] {
    lassign [lindex $places $index] x y orientation
    place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation
    incr index
}

# Taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Blockages over the partitions and their halos
set dbu [$block getDbUnitsPerMicron]
foreach partition [instances_of twe_partition] {
    set box [$partition getBBox]
    set grow [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max(0, [$box xMin] - $grow)}] [expr {max(0, [$box yMin] - $grow)}] \
        [expr {min([[$block getDieArea] xMax], [$box xMax] + $grow)}] [expr {min([[$block getDieArea] yMax], [$box yMax] + $grow)}]
}

# Power grid
source flow/top/pdn.tcl

# Pins
# They come after the grid, so that they can keep clear of its M5 and M7
# straps, which cross the north and south edges.
source flow/top/pins.tcl

# Core reset synchronizer by the rst_n pin
# rst_n clears the synchronizer at once, and its output drops the handshake
# outputs on the north edge within one core period less their 310 ps budget.
# Left to the placer, the synchronizer went to the middle of the spine and
# the path took 480 ps (run R8). Its flops are kept in a region beside the
# pin, and so are the inverters and buffers that synthesis put on rst_n:
# with the synchronizer alone there, the inverter that also serves the eight
# FIFO resets sat at the south edge, and rst_n reached the synchronizer
# through the whole spine and back (run R10).
set reset_region [odb::dbRegion_create $block reset_sync]
set middle [expr {($spine_west + $spine_east) / 2.0}]
odb::dbBox_create $reset_region \
    [expr {round(($middle - 10.0) * $dbu)}] [expr {round(($die_height - 20.0) * $dbu)}] \
    [expr {round(($middle + 10.0) * $dbu)}] [expr {round($die_height * $dbu)}]
foreach inst [$block getInsts] {
    if {[string match {u_reset_control.u_sync.*} [$inst getName]]} {
        $reset_region addInst $inst
    }
}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
        $reset_region addInst $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "reset region: [llength [$reset_region getRegionInsts]] instances"

save_stage 2_floorplan

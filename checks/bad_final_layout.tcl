# Damaged copy of a routed level, which the final layout check must fail

source flow/common/platform.tcl

set level $::env(LEVEL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
if {$level eq "twe_top"} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set damaged {}

proc read_figures {file} {
    set channel [open $file]
    set figures [string trim [read $channel]]
    close $channel
    return $figures
}

if {$level eq "twe_top"} {
    # Upper west partition moved north to open a 12 um channel
    set west {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "twe_partition"} continue
        set box [$inst getBBox]
        if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
            lappend west [list [$box yMin] $inst]
        }
    }
    lassign [lsort -integer -index 0 $west] lower upper
    set lower [lindex $lower 1]
    set upper [lindex $upper 1]
    set shift [expr {12 * $dbu - ([[$upper getBBox] yMin] - [[$lower getBBox] yMax])}]
    set status [$upper getPlacementStatus]
    $upper setPlacementStatus PLACED
    lassign [$upper getLocation] x y
    $upper setLocation $x [expr {$y + $shift}]
    $upper setPlacementStatus $status
    lappend damaged "twe_top FAIL partition channels"
    set summary [format "moved %s north by %.3f um" [$upper getName] [expr {double($shift) / $dbu}]]
} elseif {$level eq "twe_partition"} {
    # Die widened to 1.7 to 1, with the rows and the core left as they are
    set width [expr {int(ceil(1.7 * [$die dy]))}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
    lappend damaged "twe_partition FAIL outline aspect"

    # The check's own figures of both undamaged levels size the damage below,
    # so that the partition and the chip both fail on each damaged item.
    set partition [read_figures $::env(PARTITION_FIGURES)]
    set top [read_figures $::env(TOP_FIGURES)]
    set copies [dict get $top partitions]

    # Delay cells named as hold repair names its buffers. They must bring
    # utilization a point past its limit, and hold buffers and delay cells
    # each to 10% of cell area in the partition and in the chip.
    set delay_master ""
    foreach library [$db getLibs] {
        foreach master [$library getMasters] {
            if {![string match [lindex $hold_cells 0] [$master getName]]} continue
            if {$delay_master eq "" || [$master getWidth] > [$delay_master getWidth]} {
                set delay_master $master
            }
        }
    }
    set delay_area [expr {double([$delay_master getWidth]) * [$delay_master getHeight] / $dbu / $dbu}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[dict get $partition cell_area] + [dict get $partition tap_area] + [dict get $partition macro_area]}]
    set added_area [expr {0.675 * $core_area - $used}]
    set share 0.10
    foreach key {hold_area delay_area} {
        set part [dict get $partition $key]
        set whole [dict get $partition cell_area]
        set added_area [expr {max($added_area, ($share * $whole - $part) / (1 - $share))}]
        set part [expr {[dict get $top $key] + $copies * $part}]
        set whole [expr {[dict get $top cell_area] + $copies * $whole}]
        set added_area [expr {max($added_area, ($share * $whole - $part) / ($copies * (1 - $share)))}]
    }
    set added [expr {int(ceil($added_area / $delay_area)) + 1}]

    set last 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
            set last [expr {max($last, $number)}]
        }
    }
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    for {set index 1} {$index <= $added} {incr index} {
        set inst [odb::dbInst_create $block $delay_master hold[expr {$last + $index}]]
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }
    lappend damaged "twe_partition FAIL utilization" "twe_partition FAIL hold buffers" "twe_partition FAIL delay cells" \
        "chip FAIL hold buffers" "chip FAIL delay cells"

    # RVT and LVT cells swapped to their SLVT twins until SLVT cells are 35%
    # of the partition's and the chip's standard cells, the new delay cells
    # included
    set share 0.35
    set cells [expr {[dict get $partition cells] + $added}]
    set slvt_cells [dict get $partition slvt_cells]
    set swaps [expr {$share * $cells - $slvt_cells}]
    set chip_cells [expr {[dict get $top cells] + $copies * $cells}]
    set chip_slvt [expr {[dict get $top slvt_cells] + $copies * $slvt_cells}]
    set swaps [expr {int(ceil(max($swaps, ($share * $chip_cells - $chip_slvt) / $copies))) + 1}]
    set slvt [lindex $vt_flavours end]
    set swapped 0
    foreach inst [$block getInsts] {
        if {$swapped == $swaps} break
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^hold[0-9]+$} [$inst getName]]} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
        set twin [$db findMaster $stem$slvt]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    if {$swapped < $swaps} {
        error "only $swapped of $swaps cells have an SLVT twin"
    }
    lappend damaged "twe_partition FAIL SLVT cells" "chip FAIL SLVT cells"
    set summary [format "widened the die to %.3f um, added %d %s cells, swapped %d cells to SLVT" \
        [expr {double($width) / $dbu}] $added [$delay_master getName] $swapped]
} else {
    error "unknown level $level"
}

write_def $::env(BAD_DEF)
set expected [open [file rootname $::env(BAD_DEF)].expected w]
foreach item [lsort $damaged] {
    puts $expected $item
}
close $expected
puts $summary

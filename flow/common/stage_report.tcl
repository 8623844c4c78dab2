# Stage summary: slack by corner, area, hold buffers, Vt mix and worst paths

proc corner_slack {corner side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
        -format end -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_stage {stage corners} {
    global report_dir level
    set summary $report_dir/${level}_${stage}.txt
    set out [open $summary w]
    puts $out "$level after $stage, func mode"
    foreach corner $corners {
        puts $out [format "%-3s setup WNS %8s ps   hold WNS %8s ps" $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts $out [format "all corners: setup TNS %.1f ps, hold TNS %.1f ps" \
        [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

    # Cells, hold buffers and threshold mix
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set area 0.0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    puts $out [format "standard cells %d, %.0f um2 (taps and fill left out)" $cells $area]
    puts $out [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
    puts $out [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of cells" \
        [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    close $out
    report_design_area >> $summary
    report_check_types -max_slew -max_capacitance -max_fanout >> $summary

    # Worst paths at each corner
    set paths $report_dir/${level}_${stage}_paths.txt
    file delete $paths
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 >> $paths
        report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
            -digits 1 >> $paths
    }
}

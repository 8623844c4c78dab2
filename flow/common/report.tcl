# Placement reports: worst paths, slack, electrical limits, Vt mix and congestion

source flow/common/views.tcl

open_stage 5_place
source $level_dir/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set summary $report_dir/${level}_place.txt
set paths $report_dir/${level}_place_paths.txt

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $paths

# Cell mix by threshold
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}

set out [open $summary w]
puts $out "$level after detailed placement, SS corner, func mode, ideal clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold worst slack %.1f ps (before the clock tree)" [sta::worst_slack -min]]
puts $out [format "standard cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
close $out
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary

# Congestion from a global route of the placement
tee -file $report_dir/${level}_route.txt -quiet {
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/${level}_congestion.rpt
}

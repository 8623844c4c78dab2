# Damaged copy of a routed partition, which the flow results check must fail

source flow/common/views.tcl

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_db $build_dir/9_final.odb
set block [ord::get_db_block]
set damaged {}

# VDD of one flop taken off its net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set flop $inst
        break
    }
}
foreach iterm [$flop getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
    }
}
lappend damaged "supply"

# Wires of one routed signal net removed
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
        set bare_net $net
        break
    }
}
odb::dbWire_destroy [$bare_net getWire]
lappend damaged "unrouted nets"

# One bank moved north by one database unit, off the M4 tracks
set bank [lindex [instances_of fakeram_256x128] 0]
set status [$bank getPlacementStatus]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 1}]
$bank setPlacementStatus $status
lappend damaged "macro grid"

write_db $bad_dir/9_final.odb
file delete $bad_dir/9_final.spef
file link -symbolic $bad_dir/9_final.spef [file normalize $build_dir/9_final.spef]

# One router violation added to a copy of the report
file copy -force $::env(DRC_REPORT) $bad_dir/route_drc.rpt
set report [open $bad_dir/route_drc.rpt a]
puts $report "violation type: Short"
puts $report "\tsrcs: net:[$bare_net getName] net:VSS"
puts $report "\tbbox = ( 1.0000, 1.0000 ) - ( 1.0240, 1.0240 ) on Layer M2"
close $report
lappend damaged "router drc"

# A copy of the SDC with a port that does not exist and an output left
# without a delay, for the func session at SS
file copy -force constraints/$level.sdc $bad_dir/$level.sdc
set sdc [open $bad_dir/$level.sdc a]
puts $sdc "set_false_path -from \[get_ports no_such_port\]"
puts $sdc "unset_output_delay -clock clk \[get_ports tile_valid\]"
close $sdc
lappend damaged "constraint matches/func/SS" "unconstrained endpoints/func/SS"

set expected [open $bad_dir/expected w]
foreach item [lsort $damaged] {
    puts $expected "FAIL $item"
}
close $expected
puts "damaged [$flop getName] VDD, [$bare_net getName] wires, [$bank getName] location, the DRC report and the SDC"

# Damaged copy of the placed partition, which the floorplan check must fail

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set damaged {}

# One bank turned to R0 in its place, so that its pins face the die edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        set bank $inst
        break
    }
}
set box [$bank getBBox]
set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [lindex $corner 0] [lindex $corner 1]
$bank setPlacementStatus $status
set box [$bank getBBox]
if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $corner} {
    error "[$bank getName] moved while turning"
}
lappend damaged "bank pairs"

# One input pin moved to the west edge at its own height
foreach bterm [$block getBTerms] {
    if {[string match in0_* [$bterm getName]]} {
        set pin $bterm
        break
    }
}
set height [expr {double([[$pin getBBox] yCenter]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name [$pin getName] -layer M4 -location [list 0 $height] -force_to_die_boundary
lappend damaged "pin edge"

write_def $::env(BAD_DEF)
set expected [open [file rootname $::env(BAD_DEF)].expected w]
foreach item [lsort $damaged] {
    puts $expected "FAIL $item"
}
close $expected
puts "damaged [$bank getName] and [$pin getName]"

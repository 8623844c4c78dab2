# Boundary clocks on the global routes, after the tree is evened out
#
# The partitions are signed off to budgets that count from their own mean
# register arrival (the partition's sign-off configuration, [[timing.port]]).
# The spine's tree is balanced to the partitions' latest clock paths and
# their hold margin, so the spine's registers come after that reference: in
# run R19 the registers at the north partitions' pixel inputs were clocked
# about 95 ps after it, which put their 322 ps to the pin over the 335 ps
# input budget, and the registers that capture the partitions' beat_ outputs
# asked up to 32 ps more hold than the output budget's minimum gives.
#
# Each boundary register group of the spine has a clock gate of its own
# (boundary_registers.tcl finds the registers; a few have none). Where a
# group's pins miss their window at SS on the global routes, its clock gate,
# or the register itself, is moved up the tree: its clock pin goes to the
# input net of the buffer that drives it, or of the one above, until the clock
# comes early enough to keep boundary_margin inside every window of the group,
# and at most boundary_most earlier, which the chip's skew limit across levels
# leaves room for. Every other clock pin stays where the tree put it.

source $level_dir/boundary_registers.tcl
set boundary_margin 15.0
set boundary_most 100.0
# The buffer delay that a move costs, and the buffer
set boundary_buffer_delay 20.0
set boundary_buffer_cell BUFx4_ASAP7_75t_L
set boundary_scene SS

proc boundary_times {command pin scene} {
    with_output_to_variable text [list $command -scene $scene -digits 3 $pin]
    set early {}
    set late {}
    foreach {- e1 l1 e2 l2} [regexp -all -inline {\(clk \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $text] {
        foreach {e l} [list $e1 $l1 $e2 $l2] {
            if {[string is double -strict $e] && [string is double -strict $l]} {
                lappend early $e
                lappend late $l
            }
        }
    }
    if {![llength $early]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]
}

# The partitions' mean register insertion at the scene's corner, from the
# report of their timing views
proc partition_mean {corner} {
    global report_dir
    set path $report_dir/twe_partition_views_$corner.txt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^flops\s+\S+\s+\d+\s+[-0-9.]+\s+([-0-9.]+)} $text -> mean]} {
        error "no flops row in $path"
    }
    return $mean
}

# How much earlier a boundary register's clock must come for its pins to
# keep the margin inside their windows, by the hand-off budget check's
# reckoning: input max = latest arrival - early latency - 1.05 M, output min =
# early latency - hold required + hold uncertainty + 1.05 M, with M the mean
# register insertion and the latencies those of the partition's clk pin.
proc boundary_need {role pins windows mean scene} {
    global boundary_margin
    set need 0.0
    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set partition [get_cells -of_objects $pin]
        set latency [boundary_times report_arrival [get_pins [get_full_name $partition]/clk] $scene]
        if {![llength $latency]} {
            error "no clk arrival at [get_full_name $partition]/clk"
        }
        set early_latency [lindex $latency 0]
        lassign [pin_window $windows [get_property $pin name] [expr {$role eq "launch" ? "input" : "output"}]] low high
        if {$role eq "launch"} {
            set times [boundary_times report_arrival $pin $scene]
            if {![llength $times]} continue
            set value [expr {[lindex $times 1] - $early_latency - 1.05 * $mean}]
            set need [expr {max($need, $value - ($high - $boundary_margin))}]
        } else {
            set times [boundary_times report_required $pin $scene]
            if {![llength $times]} continue
            set hold_required [lindex $times 2]
            set value [expr {$early_latency - $hold_required + 8.0 + 1.05 * $mean}]
            set need [expr {max($need, ($low + $boundary_margin) - $value)}]
        }
    }
    return $need
}

# The clock pin that moves for a boundary register: its clock gate's, where
# every register behind that gate is a boundary register of the same role,
# else its own
proc clock_unit {block clock_pin} {
    set term [$block findITerm $clock_pin]
    set net [$term getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$inst findITerm CLK] [$inst getName]]
        }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    list $term [[$term getInst] getName]
}

# The timer's name of a database pin or instance (without the escapes)
proc plain_name {name} {
    string map {\\ {}} $name
}

proc register_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend sinks {*}[register_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks [plain_name [$term getName]]
        }
    }
    return $sinks
}

set block [ord::get_db_block]
set boundary [boundary_registers]
set windows [partition_windows]
set mean [partition_mean $boundary_scene]

# Group the registers by the clock pin that moves
set units [dict create]
dict for {clock_pin entry} $boundary {
    lassign $entry role pins
    lassign [clock_unit $block $clock_pin] term name
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
        set below [register_sinks [[[$term getInst] findITerm GCLK] getNet]]
        set mixed 0
        foreach sink $below {
            if {![dict exists $boundary $sink] || [lindex [dict get $boundary $sink] 0] ne $role} {
                set mixed 1
            }
        }
        if {$mixed} {
            set term [$block findITerm $clock_pin]
            set name [[$term getInst] getName]
        }
    }
    if {[dict exists $units $name]} {
        lassign [dict get $units $name] - old_role old_pins
        dict set units $name [list $term $role [lsort -unique [concat $old_pins $pins]]]
    } else {
        dict set units $name [list $term $role $pins]
    }
}

# What each group needs and how far up the tree that takes it, all read on
# the timing before any pin moves
set plan {}
dict for {name entry} $units {
    lassign $entry term role pins
    set need [boundary_need $role $pins $windows $mean $boundary_scene]
    set before [lindex [boundary_times report_arrival [get_pins [plain_name [$term getName]]] $boundary_scene] 1]
    set choice ""
    set gain 0.0
    if {$need > 0.0} {
        set net [$term getNet]
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
            set at [lindex [boundary_times report_arrival [get_pins [plain_name [$input getName]]] $boundary_scene] 1]
            set step [expr {$before - $at - $boundary_buffer_delay}]
            if {$step > $boundary_most} break
            set choice [$input getNet]
            set gain $step
            if {$step >= $need} break
            set net $choice
        }
    }
    lappend plan [list $name $term $role [llength $pins] $need $before $gain $choice]
}

# A moved clock pin hangs on a buffer of its own next to the driver of the
# net that it moves to, so that the tree above sees one more buffer input on
# a short stub rather than the wire to the group.
set db [ord::get_db]
set boundary_buffer [$db findMaster $boundary_buffer_cell]
if {$boundary_buffer eq "NULL"} {
    error "no cell $boundary_buffer_cell"
}
set moved 0
set report [open $report_dir/${level}_boundary_clock.txt w]
puts $report "# boundary clock pins moved up the tree on the repaired global routes (ps at $boundary_scene; margin $boundary_margin, most $boundary_most, buffer $boundary_buffer_cell)"
puts $report "# unit role pins need clock_before step net"
foreach entry $plan {
    lassign $entry name term role count need before gain choice
    set net_name -
    if {$choice ne ""} {
        set index $moved
        set buffer [odb::dbInst_create $block $boundary_buffer boundary_clock_buffer_$index]
        set net [odb::dbNet_create $block boundary_clock_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $choice
        [$buffer findITerm Y] connect $net
        $term disconnect
        $term connect $net
        set driver [[$choice getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
        set net_name [plain_name [$choice getName]]
    }
    puts $report [format "%s %s %d %.1f %.1f %.1f %s" [plain_name $name] $role $count $need $before $gain $net_name]
}
close $report
puts "boundary clock pins moved up the tree: $moved of [dict size $units]"

# The moved groups launch earlier into the registers behind them. Their hold
# is mended here, ahead of the stage's setup repair, which otherwise takes
# back every step that costs hold slack.
if {$moved} {
    estimate_parasitics -global_routing
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_cells
}


# Spine registers at the partition pins

# Clock pins of the spine's registers next to each partition, as a dict from
# pin name to {role partition_pins}: launch (into a partition's functional
# inputs) or capture (from its outputs). The clock, the scan enable and the
# test control are left out, and so are clock gates. Found on the netlist, so
# it serves ahead of the tree.
proc boundary_registers {} {
    set found [dict create]
    set partitions [get_cells -filter "ref_name == twe_partition" *]
    if {[llength $partitions] != 4} {
        error "expected four partitions, found [llength $partitions]"
    }
    foreach partition $partitions {
        foreach pin [get_pins -of_objects $partition] {
            set name [get_property $pin name]
            if {$name in {clk scan_en test_mode}} continue
            set direction [get_property $pin direction]
            set registers {}
            if {$direction eq "input"} {
                foreach start [get_fanin -to $pin -startpoints_only] {
                    if {[get_property $start direction] ne "input"} continue
                    lappend registers [get_cells -of_objects $start] launch
                }
            } elseif {$direction eq "output"} {
                foreach end [get_fanout -from $pin -endpoints_only] {
                    lappend registers [get_cells -of_objects $end] capture
                }
            }
            foreach {cell role} $registers {
                if {![get_property $cell is_sequential] || [get_property $cell is_macro]
                    || [string match ICG* [get_property $cell ref_name]]} continue
                foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                    set key [get_full_name $clock_pin]
                    if {[dict exists $found $key] && [lindex [dict get $found $key] 0] ne $role} {
                        error "$key both launches into and captures from a partition"
                    }
                    set pins {}
                    if {[dict exists $found $key]} {
                        set pins [lindex [dict get $found $key] 1]
                    }
                    dict set found $key [list $role [concat $pins [list [get_full_name $pin]]]]
                }
            }
        }
    }
    return $found
}

# The partition's func budget windows by pin group, as a list of
# {patterns input_max input_min output_max output_min} (ps): the split of
# constraints/twe_partition_budgets.sdc, then the uniform split of
# constraints/twe_partition.sdc for the pins that it leaves out.
proc partition_windows {} {
    set file [open constraints/twe_partition_budgets.sdc]
    set text [read $file]
    close $file
    if {![regexp {if \{\$mode eq "func"\} \{\s*set group_budgets \{(.*?)\n\s*\}\n\} else} $text -> table]} {
        error "no func group_budgets in constraints/twe_partition_budgets.sdc"
    }
    set windows {}
    foreach {names input output} $table {
        lassign [concat $input {{} {}}] input_max input_min
        lassign [concat $output {{} {}}] output_max output_min
        lappend windows [list $names $input_max $input_min $output_max $output_min]
    }
    set file [open constraints/twe_partition.sdc]
    set text [read $file]
    close $file
    if {![regexp {\} else \{\s*set input_max (\d+)\s*set output_max (\d+)} $text -> input_max output_max]} {
        error "no func input_max and output_max in constraints/twe_partition.sdc"
    }
    lappend windows [list * $input_max 0 $output_max 0]
    return $windows
}

# The window of one pin: the first entry whose patterns match it and that
# gives a window in the pin's direction
proc pin_window {windows name direction} {
    foreach entry $windows {
        lassign $entry patterns input_max input_min output_max output_min
        set high [expr {$direction eq "input" ? $input_max : $output_max}]
        if {$high eq ""} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set low [expr {$direction eq "input" ? $input_min : $output_min}]
                return [list $low $high]
            }
        }
    }
    error "no window for $name"
}

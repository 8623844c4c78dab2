# Views, constraints and stage files shared by both levels

source flow/common/platform.tcl
source flow/common/clock_report.tcl
source flow/common/stage_report.tcl

set level $::env(LEVEL)
set level_dir flow/[dict get {twe_partition partition twe_top top} $level]
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $build_dir $report_dir

# A hardened partition comes as its own abstract and timing views.
set block_lefs {}
set block_lib_pattern ""
if {[info exists ::env(BLOCK_DIR)] && $::env(BLOCK_DIR) ne ""} {
    set block_lefs [list $::env(BLOCK_DIR)/twe_partition.lef]
    set block_lib_pattern $::env(BLOCK_DIR)/twe_partition_%s.lib
}

proc read_layout_views {} {
    global tech_lef cell_lefs sram_lefs block_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    global sram_libs block_lib_pattern
    foreach lib [cell_libraries $corner] {
        read_liberty $lib
    }
    foreach lib $sram_libs {
        read_liberty $lib
    }
    if {$block_lib_pattern ne ""} {
        read_liberty [format $block_lib_pattern $corner]
    }
}

proc read_constraints {} {
    global level platform_dir
    set ::env(SIGNOFF_MODE) func
    read_sdc constraints/$level.sdc
    source $platform_dir/setRC.tcl
}

# Constraints on a built tree: propagated clocks, port budgets against the
# tree's mean arrival, and the level's own margins if it has any
proc read_tree_constraints {} {
    global level_dir
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    if {[file exists $level_dir/tree_margins.tcl]} {
        source $level_dir/tree_margins.tcl
    }
}

proc open_stage {name {corner SS}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_timing_views $corner
    read_constraints
}

# Several corners in one session, for repair at SS and FF together
proc read_corner_views {corners} {
    global sram_libs block_lib_pattern
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libraries $corner] $sram_libs] {
            read_liberty -corner $corner $lib
        }
        if {$block_lib_pattern ne ""} {
            read_liberty -corner $corner [format $block_lib_pattern $corner]
        }
    }
}

proc open_stage_corners {name corners} {
    global build_dir
    read_corner_views $corners
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Instances of one master, in the order of the first number in their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set index 0
            regexp {(\d+)} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Tool hooks
# The make include may name a file of procs (hook_NAME) that add the tool's
# own options and steps; without one, every hook does nothing.
proc hook {name args} {
    if {[info procs ::hook_$name] eq ""} {
        return {}
    }
    ::hook_$name {*}$args
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

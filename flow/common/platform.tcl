# ASAP7 views for every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours in cell names (_R, _L, _SL) and in file names
set vt_flavours {R L SL}
set vt_file_tag {R RVT L LVT SL SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeregfile_64x64}
set sram_lefs [lmap master $sram_masters { string cat $lef_dir/$master.lef }]
set sram_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]

# Standard cell Liberty of one corner (SS, TT or FF)
# The sequential RVT file comes first because the first library sets the
# units (ps, fF); the SRAM views are in ns and pF and must come last.
proc cell_libraries {corner} {
    global lib_dir vt_flavours vt_file_tag
    set files {}
    foreach flavour $vt_flavours {
        set tag [dict get $vt_file_tag $flavour]
        lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
        }
    }
    return $files
}

# Cells kept out of synthesis and repair
# Scan flops come only from the swap after the floorplan, and every plain flop
# must have a scan twin, which DFFHQx4 and the falling-edge flops lack. Clock
# gates come only from the RTL. The fractional drive strengths are the
# platform's own bar against congestion.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DHL* DLL*
}

# Filler cells for every row; no antenna diode in ASAP7
# Decaps are left out because those placed after routing can break spacing to
# the wires.
set fill_cells {}
foreach flavour $vt_flavours {
    foreach name {FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
set antenna_diode ""

# Delay cells for hold repair
set hold_cells [lmap flavour $vt_flavours { string cat HB*_ASAP7_75t_$flavour }]

# Flow synthesis rerun with its inner stages kept for eqcheck
# The stages do not change the netlist, so the run must give the flow's
# 1_synth.v again. synthesize takes -stages here without an edit of synth.tcl.

set stages_dir [file join [lindex $argv 1] stages]

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::stages_dir
}

source tools/synth.tcl

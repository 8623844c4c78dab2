# twe_partition constraints (ps, fF); SIGNOFF_MODE selects func or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "twe_partition.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 689.6
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# scan_en is held low in func. In shift it stays free, so the unregistered pin
# is timed from the spine to every scan mux and clock gate at the shift clock.
# test_mode reaches nothing inside the partition and needs no case.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written with skip_port_drivers set, because the model
# would otherwise count the driver into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Boundary budgets
# Every functional pin is a flop-to-flop crossing with a spine flop placed
# next to it. Of the 669.6 ps left after setup uncertainty, the spine side
# needs clock-to-output (about 55 ps at SS with derate), a port buffer, up to
# 60 um of wire across its own edge (about 50 ps) and the clock offset between
# the levels (up to 120 ps, of which it carries half). That is about 190 ps,
# and we give the spine 330 ps, half the crossing, to leave it hold buffers
# and detours. The partition keeps 339.6 ps from pin to flop and from flop to
# pin. Hold is mended on the spine side, so the minimum is 0.
set boundary_in [get_ports -filter "direction == input" \
    {in0_* in1_* tile_credit beat_credit reg_* rst_n scan_in*}]
set boundary_out [get_ports -filter "direction == output" \
    {tile_* beat_* reg_* scan_out*}]
set test_in [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
    set input_max 2000
    set output_max 2000
} else {
    set input_max 330
    set output_max 330
}
set_input_delay {*}$core -max $input_max [concat $boundary_in $test_in]
set_input_delay {*}$core -min 0 [concat $boundary_in $test_in]
set_output_delay {*}$core -max $output_max $boundary_out
set_output_delay {*}$core -min 0 $boundary_out

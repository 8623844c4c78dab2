# twe_top constraints (ps, fF); SIGNOFF_MODE selects func or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "twe_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000.0
    set pixel_period 10000.0
} else {
    set core_period 689.6
    set pixel_period 1111.0
}
create_clock -name clk -period $core_period [get_ports clk]
for {set n 0} {$n < 8} {incr n} {
    create_clock -name pix${n}_clk -period $pixel_period [get_ports pix${n}_clk]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan enable and the reset bypass are held high in shift and low in func.
# During shift the tester also holds every reset pin high: test_mode routes
# the raw pins to the registers, so a reset pulse would clear the chains.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    set_case_analysis 1 [get_ports {rst_n pix*_rst_n}]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the spine's registers. A
# flat run, in which the partitions' registers are the top's too, names the
# spine's reference pin of each clock in port_reference.
source /opt/signoff/sdc.tcl
proc port_clock {clock} {
    if {[info exists ::port_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    }
    at_mean_arrival $clock
}
set core [port_clock clk]

proc inputs {patterns} {
    get_ports -filter "direction == input" $patterns
}
proc outputs {patterns} {
    get_ports -filter "direction == output" $patterns
}

# Pixel ports
for {set n 0} {$n < 8} {incr n} {
    set pixel [port_clock pix${n}_clk]
    set ports [inputs "pix${n}_rst_n pix${n}_valid pix${n}_data* pix${n}_line_* pix${n}_frame_* pix${n}_vc*"]
    set_input_delay {*}$pixel -max [expr {$mode eq "shift" ? 2000 : 445}] $ports
    set_input_delay {*}$pixel -min 0 $ports
}

# AXI managers, commands and responses
set ports [inputs {axi0_* axi1_* cmd_* rsp_*}]
set_input_delay {*}$core -max [expr {$mode eq "shift" ? 2000 : 310}] $ports
set_input_delay {*}$core -min 0 $ports
set ports [outputs {axi0_* axi1_* cmd_* rsp_*}]
set_output_delay {*}$core -max [expr {$mode eq "shift" ? 2000 : 310}] $ports
set_output_delay {*}$core -min 0 $ports

# Scan ports
# Chains 4 to 11 belong to pixel domains 0 to 7, all others to clk. In func the
# test ports carry nothing, so they keep a token delay of 50 ps and a chain end
# that passes the spine gets nearly the whole cycle.
set delay [expr {$mode eq "shift" ? 2000 : 50}]
for {set chain 0} {$chain < 44} {incr chain} {
    if {$chain >= 4 && $chain < 12} {
        set clock [port_clock pix[expr {$chain - 4}]_clk]
    } else {
        set clock $core
    }
    set_input_delay {*}$clock -max $delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
set ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $delay $ports
set_input_delay {*}$core -min 0 $ports

# Asynchronous resets
# rst_n has no input delay: it asserts at any time and is released through the
# synchronizers, so every path from it, including those to the handshake
# outputs that it gates, is bounded to one core period and has no hold check.
# pixN_rst_n keeps its pixel port budget and is timed as a clocked input of its
# own domain. Its paths into clk registers (the FIFO's read-side reset
# synchronizer) cross clocks and get the same bound as rst_n.
if {$mode eq "func"} {
    set_max_delay 689.6 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set core_registers [all_registers -clock clk]
    for {set n 0} {$n < 8} {incr n} {
        set_max_delay 689.6 -ignore_clock_latency -from [get_ports pix${n}_rst_n] -to $core_registers
        set_false_path -hold -from [get_ports pix${n}_rst_n] -to $core_registers
    }
}

# Pixel FIFO crossings
# Gray pointers, the reset acknowledge and the FIFO words cross between each
# pixel clock and clk through two-flop synchronizers. Each direction is bounded
# to one core period, register to register, so that a pointer and the word it
# guards arrive within one read cycle; hold across the crossing is meaningless.
# Registers rather than clocks are named, so the shift-mode port delays stay
# out of these bounds.
set core_registers [all_registers -clock clk]
for {set n 0} {$n < 8} {incr n} {
    set pixel_registers [all_registers -clock pix${n}_clk]
    set_max_delay 689.6 -ignore_clock_latency -from $pixel_registers -to $core_registers
    set_max_delay 689.6 -ignore_clock_latency -from $core_registers -to $pixel_registers
    set_false_path -hold -from $pixel_registers -to $core_registers
    set_false_path -hold -from $core_registers -to $pixel_registers
}

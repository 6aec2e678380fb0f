# Shaper timing shared by the flow and the sign-off modes

# Functional periods, budgets and limits, unless the including file has set its own
foreach {name value} {
    clk_period       8.695
    axi_period       17.39
    enq_budget       3.5
    dep_budget       3.9
    axi_budget       9.6
    hold_uncertainty 0.04
    max_transition   1.5
} {
    if {![info exists $name]} { set $name $value }
}
# The test ports keep the share of the cycle that the shift limits give them (10 of 40 ns).
if {![info exists test_budget]} { set test_budget [expr {$clk_period * 10.0 / 40.0}] }

# Fail on a pattern that matches no port, whichever tool reads the file
proc shaper_ports {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} { error "constraints: no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

# Budgets of one interface, from 0 up to the limit
proc shaper_port_delays {clock_words budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock_words -max $budget $inputs
        set_input_delay {*}$clock_words -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock_words -max $budget $outputs
        set_output_delay {*}$clock_words -min 0.0 $outputs
    }
}

# clk: core, 115 MHz or 125 MHz by speed grade
create_clock -name clk -period $clk_period [shaper_ports clk]

# axi_aclk: AXI4-Lite, half the core rate from the same root with aligned rising edges, so the two
# clocks stay related and every path between them is timed
create_clock -name axi_aclk -period $axi_period [shaper_ports axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Environment
if {![info exists port_environment] || $port_environment} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
}
set_max_transition $max_transition [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_aclk]

# Enqueue link
shaper_port_delays $core_clock $enq_budget \
    [shaper_ports enq_valid enq_conn* enq_ptr*] [shaper_ports enq_ready]

# Departure link
shaper_port_delays $core_clock $dep_budget \
    [shaper_ports dep_credit] [shaper_ports dep_valid dep_conn* dep_ptr* dep_credit_ready]

# AXI4-Lite target
shaper_port_delays $axi_clock $axi_budget \
    [shaper_ports s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* \
         s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready] \
    [shaper_ports s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid \
         s_axi_rdata* s_axi_rresp*]

# Test ports, on the core clock
shaper_port_delays $core_clock $test_budget [shaper_ports scan_en test_mode scan_in*] [shaper_ports scan_out*]

# Resets. The pins reach only the first stages of the reset synchronizers, which take them at any time,
# and in test_mode the reset logic past the synchronizers. They get the test ports' budget so that both
# paths are timed; in func a late pin costs one cycle of reset latency, never a wrong register.
shaper_port_delays $core_clock $test_budget [shaper_ports rst_n] {}
shaper_port_delays $axi_clock $test_budget [shaper_ports axi_aresetn] {}

# times in ps, loads in fF

# The flow reads this file as it is. func.sdc and shift.sdc set sdc_mode
# first and then source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1176
}
set reg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The egress macros have a typical view only, so their own delays take twice the kit's derate.
set macro_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# test pins
# Function holds scan_en and test_mode low: scan muxes pass data, clock
# gates follow their enables and the resets come through their synchronizers.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift holds both high, so only the chains and the test resets are timed.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads, on the clock pins too
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

proc port_budget {outside delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$sdc_mode eq "shift"} {
    set ingress_budget [expr {0.4 * $core_period}]
    set egress_budget [expr {0.4 * $core_period}]
} else {
    set ingress_budget 530
    set egress_budget 590
}
set register_budget 4000
set core_test_budget [expr {0.4 * $core_period}]
set reg_test_budget [expr {0.4 * $reg_period}]

port_budget $core_outside $ingress_budget \
    [get_ports {ref_tvalid ref_tdata[*] ref_tuser* evt_tvalid evt_tdata[*] evt_tuser*}] \
    [get_ports {ref_tready evt_tready}]
port_budget $core_outside $egress_budget \
    [get_ports egress_tready] \
    [get_ports {egress_tvalid egress_tdata[*] egress_tuser[*]}]
port_budget $reg_outside $register_budget \
    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] \
    [get_ports {reg_ack reg_rdata[*]}]

# Chains 0 to 14 and the core reset run on clk_core, chain 15 and the
# register-port reset on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 15} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
port_budget $core_outside $core_test_budget \
    [get_ports [concat rst_core_n scan_en test_mode $core_scan_in]] \
    [get_ports $core_scan_out]
port_budget $reg_outside $reg_test_budget \
    [get_ports {rst_reg_n scan_in[15]}] \
    [get_ports {scan_out[15]}]

# register-port crossings
# The two clocks are asynchronous. The request and acknowledge
# synchronizers and the held address, write data and read data words are
# the only paths between them. One core period bounds each, which keeps a
# held word settled well before the synchronized strobe that samples it.
set crossing_bound 1176

# request, address and write data into the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# acknowledge and read data back to the register side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# test pins in the flow
# scan_en and test_mode are mode pins. Sign-off holds them by case analysis
# in both modes, and the tester changes them only between shift and capture
# at the 10 ns shift period. The flow bounds them by that period and drops
# their hold checks, so that repair neither speeds up nor pads the
# scan-enable tree to the functional clock. In func and shift they are
# constant and these lines match nothing.
if {$sdc_mode eq "flow"} {
    set_max_delay -ignore_clock_latency $reg_period -from [get_ports {scan_en test_mode}]
    # mode pins, no hold check (see above)
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# reset pins
# In function each reset pin feeds only the first stage of its
# synchronizer, and its edges may come at any time. The bound adds one
# core period for the pin's wire to the budget outside. In shift and in
# the flow the tester drives the resets through to the registers, and they
# are timed as ordinary inputs.
if {$sdc_mode eq "func"} {
    # core reset pin into its synchronizer
    set_max_delay -ignore_clock_latency [expr {$core_test_budget + $crossing_bound}] \
        -from [get_ports rst_core_n] -to [get_clocks clk_core]
    # asynchronous pin, no hold check
    set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_core]
    # register-port reset pin into its synchronizer
    set_max_delay -ignore_clock_latency [expr {$reg_test_budget + $crossing_bound}] \
        -from [get_ports rst_reg_n] -to [get_clocks clk_reg]
    # asynchronous pin, no hold check
    set_false_path -hold -from [get_ports rst_reg_n] -to [get_clocks clk_reg]
}

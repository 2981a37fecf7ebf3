# times in ps, loads in fF

# clock
if {![info exists clock_period]} {
    set clock_period 1176
}
create_clock -name clk_core -period $clock_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their own delays take twice the kit's derate.
set macro_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# drivers and loads
# The clock port has a driver too, which sign-off asks for. The timing views
# for the top must be written without it, or every arc carries its delay.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every port is a register-to-register crossing with the top. merge keeps
# 40% of the period on its side of each port, and the other 60% covers
# the register in the top, its wire and the skew between levels. The
# engine gives its ingress pins 530 ps outside, which fits in that 60%.
set port_delay [expr {0.6 * $clock_period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min 0 [get_ports {ref_tvalid ref_tdata* ref_tuser* evt_tvalid evt_tdata* evt_tuser* scan_in* scan_en}]

# Inputs launched by a register of another level (the banks' credit
# registers, the top's slot credit register and its reset synchronizer)
# arrive no earlier than that register's clock-to-output. SDFHx1 gives at
# least 26.8 ps at FF (least slew and load), 25.5 ps after the 0.95 early
# derate, and the launching level adds its port buffer. Their minimum is
# 20 ps, which leaves 5.5 ps for the skew between the two levels' registers.
# Flat timing across the levels checks it at every crossing. The other
# inputs come from the chip or from a scan port and keep a minimum of 0.
set_input_delay {*}$outside -min 20 [get_ports {credit_window* credit_slot reset_n}]
set_output_delay {*}$outside -max $port_delay $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan enable in the flow
# scan_en is a mode pin. Sign-off holds it by case analysis in both modes
# (func.sdc, shift.sdc, which set scan_en_held), and the tester changes it
# only between shift and capture, at the 10 ns shift period. The flow reads
# this file alone and so bounds scan_en by that period and drops its hold
# checks, as the top does for its own scan_en, so that repair neither speeds
# up nor pads the scan-enable tree to the functional clock. Timed at the
# functional period, merge's tree step stopped at the resizer's buffer limit
# (RSZ-0060) after 4,146 hold buffers.
if {![info exists scan_en_held]} {
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
    # mode pin, no hold check (see above)
    set_false_path -hold -from [get_ports scan_en]
}

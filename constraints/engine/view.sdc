# Constraints for writing the top's timing views (flow/partition/views.tcl).
# times in ps
#
# The clocks alone, with no driver, load or derate, which the chip's own
# constraints set.
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

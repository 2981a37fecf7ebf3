# Constraints for writing this partition's timing views (flow/partition/views.tcl).
# times in ps
#
# The clock alone, as in the flow's SDC. No driver, load or derate: the top's
# SDC sets those on its own side, and a view written with the flow's BUFx4
# on the clock port would carry that driver's delay in every arc.
create_clock -name clk_core -period 1176 [get_ports clk_core]

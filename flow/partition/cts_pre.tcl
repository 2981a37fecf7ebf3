# The platform estimates clock wires at 51 ohm/um, which is M2's figure with
# its vias. The tree is routed on M4 to M6 (route_pre.tcl), so it is
# built and repaired against M5.
set_wire_rc -clock -layer M5

# clock tree
# With the stock clustering (sinks within 50 um of a leaf buffer), two bank
# flip-flops saw 60.7 ps of clock slew at TT against the 60 ps limit, which
# the flow does not load. Leaves of at most 20 sinks within 30 um keep the
# leaf slew under it with margin, and the tree is built against M5 wire.
export PRE_CTS_TCL = $(PARTITION_DIR)/cts_pre.tcl
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30

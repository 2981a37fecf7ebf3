# clock tree
# merge is a 246 um strip. With the stock clustering its ungated register
# tree ran trunks of 100 um and more to leaf buffers of 30 sinks, and the
# ingress registers were clocked about 40 ps after the gated ones, outside
# the port skew limit. Shorter buffer spacing and smaller clusters keep every
# port register within 30 ps of the mean arrival at both corners.
export PRE_CTS_TCL = $(PARTITION_DIR)/cts_pre.tcl
export CTS_BUF_DISTANCE = 30
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

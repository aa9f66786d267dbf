# Clock tree of the top: the scripted trunk and H-tree around the stock call
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts/brockville_scp_htree.tcl
export SCP_PARTITION_LATENCY_FILE = $(VIEWS_DIR)/scp_partition.clock_latency
# Partition latencies from its clock pin for the budget limits in the flow
# SDC: late at ss for the inputs, early at ff for the space points' hold
export SCP_PARTITION_SLOW_LATENCY_FILE = $(VIEWS_DIR)/scp_partition_slow.clock_latency
export SCP_PARTITION_FAST_LATENCY_FILE = $(VIEWS_DIR)/scp_partition_fast.clock_latency
# Clock gates split into groups of at most 6 registers within 80 um, each
# driven directly by its gate (flow/cts/scp_partition_gate_split.tcl)
export SCP_GATE_GROUP_SIZE = 6
export SCP_GATE_GROUP_EXTENT = 80
export SCP_GATE_DIRECT_SINKS = 6
# The top's tree in three regions: the band and table row, the queue rows,
# and the strip east of them (flow/cts/brockville_scp_htree.tcl)
export TOP_CLOCK_REGION_TREES = 1
# Longest clock wire of the tool's tree, in um, after the leaf split
export TOP_CLOCK_MAX_WIRE_LENGTH = 850

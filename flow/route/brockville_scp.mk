# Routing of the top: settings of flow/route/brockville_scp_global_route.tcl
#
# A buffer beside each macro pin whose net reaches over 100 um away and whose
# setup slack at placement is 1.0 ns or more (flow/route/macro_pin_buffers.tcl),
# and repeaters so that no wire runs
# longer than 1,000 um. With 400 um, 1,835 more repeaters left the port path
# from rd_ready to u_queue.level at -0.27 ns after repair at global route.
export TOP_MACRO_PIN_BUFFER_DISTANCE = 100
export TOP_MACRO_PIN_BUFFER_CELL = sky130_fd_sc_hd__buf_4
export TOP_MACRO_PIN_MIN_SLACK = 1.0
export TOP_MAX_WIRE_LENGTH = 1000

# A buffer beside each gate under 0.25 um2 whose driver stands over 700 um
# away and whose setup slack is 1.0 ns or more (far_load_buffers in
# flow/route/macro_pin_buffers.tcl)
export TOP_FAR_LOAD_DISTANCE = 700
export TOP_FAR_LOAD_GATE_AREA = 0.25
export TOP_FAR_LOAD_CELL = sky130_fd_sc_hd__buf_8
export TOP_FAR_LOAD_MIN_SLACK = 1.0

# Repeaters along each run over 350 um into a macro pin that the macro pin
# buffers leave alone on a critical path, at most 350 um apart (met3 gave
# about 22 of antenna ratio per um into a table SRAM pin, against 7,990)
export TOP_FAR_MACRO_PIN_DISTANCE = 350

# Setup margin of the timing repair at global route. Sign-off's extraction
# read the table-address path from u_merger.point_valid 0.21 ns worse than
# global route did (-0.058 ns against +0.15 ns or more), where the
# partition's margin of 0.15 ns covered the difference.
export TOP_SETUP_SLACK_MARGIN = 0.3

# Useful skew at global route, ahead of the timing repair: a register that
# misses the margin while the paths it launches have room gets a later clock
# edge, by 0.3 ns at most (flow/route/useful_skew.tcl). The spare registers of
# the point queue take rd_ready at their enable pins (0.88 ns of setup)
# 0.15 ns before the registers' mean arrival, to which the port budget refers.
export TOP_USEFUL_SKEW_LIMIT = 0.3

# Leaf balance of the top's tree on the routed top (flow/route/clock_rebalance.tcl):
# its sinks are brought within the partitions' registers, less this margin
# at each end
export TOP_CLOCK_REBALANCE_MARGIN = 0.02
# The flow keeps GLOBAL_ROUTE_ARGS from the detailed route stage, where the
# rebalance routes the top again
export TOP_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)

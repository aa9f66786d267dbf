# scp_partition: one per module, hardened and placed four times at the top

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME = scp_partition
export DESIGN_NICKNAME = scp_partition
PARTITION_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export VERILOG_FILES = $(PARTITION_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/scp_partition/flow.sdc
export SCP_CONSTRAINTS = $(PROJECT_DIR)/constraints/scp_partition

# Floorplan: a square outline sized for 50% utilization after placement. The
# width is kept on the met4 pitch and the height on the row pitch, so pins stay
# on tracks when the top mirrors the block.
export PARTITION_SIDE ?= 905
export PARTITION_WIDTH := $(shell python3 -c "print(round(round($(PARTITION_SIDE) / 0.92) * 0.92, 2))")
export PARTITION_HEIGHT := $(shell python3 -c "print(round(round($(PARTITION_SIDE) / 2.72) * 2.72, 2))")
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 5.52 5.44 $(shell python3 -c "print(round($(PARTITION_WIDTH) - 5.52, 2), round($(PARTITION_HEIGHT) - 5.44, 2))")
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/floorplan/partition_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/floorplan/partition_pdn.tcl
export MAX_ROUTING_LAYER = met4
export MIN_ROUTING_LAYER = met1

# Placement
export PLACE_DENSITY = 0.58
export SCAN_CHAINS = clk_core {0 1}

# Clock tree. Every clock gate whose registers spread over more than 700 um
# (half perimeter) is split by location into groups within 700 um, and the
# configuration gate into groups of at most 200 registers
# (flow/cts/scp_partition_gate_split.tcl). A window slot's 69 registers lie
# across most of the partition, and the tool's subtree under one gate put
# seven of the side-b slots a buffer level deeper than the rest, at up to
# 0.27 ns after the arrival that 90% of the registers meet. That tail set the
# partition's latest register and so the insertion delay and skew across
# both levels.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts/scp_partition_gate_split.tcl
export SCP_GATE_GROUP_SIZE = 200
export SCP_GATE_GROUP_EXTENT = 700
export SCP_GATE_DIRECT_SINKS = 0
export SCP_GATE_MOVE_DISTANCE = 2000

# Global route: met1 to met4 only, so the lower layers carry most of the pins
export GRT_LAYER_ADJUSTMENTS = met1 0.6 met2 0.45 met3 0.2 met4 0.15

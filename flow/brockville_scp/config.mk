# brockville_scp: the top level, with the four partitions as macros from
# their placed abstract and the seven SRAMs

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk
include $(PROJECT_DIR)/flow/cts/brockville_scp.mk
include $(PROJECT_DIR)/flow/route/brockville_scp.mk

export DESIGN_NAME = brockville_scp
export DESIGN_NICKNAME = brockville_scp
TOP_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/brockville_scp/flow.sdc
export SCP_CONSTRAINTS = $(PROJECT_DIR)/constraints/brockville_scp

# Flat synthesis. Kept as modules of their own, the transform's carry-save
# trees took their constant inputs as ports, and 3,666 tie cells and the
# logic behind them stood in the routed top. The delay script with Yosys's
# own carry map then gives 11,937 cells against 20,658 with the flow's area
# script and Kogge-Stone map, for the same placed area and slack
# (runs/synthesis_settings.rst).
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
export SYNTH_OPERATIONS_ARGS = -extra-map $(PROJECT_DIR)/flow/synth/operators.v

# Macros: run-time copies of the SRAM views and the partition's abstract
TABLE_SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
QUEUE_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LIBS = $(VIEWS_DIR)/$(TABLE_SRAM).lib $(VIEWS_DIR)/$(QUEUE_SRAM).lib
MACRO_SLOW_LIBS = $(VIEWS_DIR)/scp_partition_slow.lib
MACRO_FAST_LIBS = $(VIEWS_DIR)/scp_partition_fast.lib
MACRO_TYP_LIBS = $(PROJECT_DIR)/build/handoff/scp_partition/scp_partition_typ.lib
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(TABLE_SRAM).lef $(VIEWS_DIR)/$(QUEUE_SRAM).lef $(VIEWS_DIR)/scp_partition.lef
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_GDS = $(SRAM_GDS_DIR)/$(TABLE_SRAM).gds $(SRAM_GDS_DIR)/$(QUEUE_SRAM).gds \
	$(PROJECT_DIR)/build/handoff/scp_partition/6_final.gds

# Floorplan: channels of the plan, the die from the macros' sizes
export TOP_SIDE_CHANNEL = 150
export TOP_PARTITION_CHANNEL = 80
export TOP_SOUTH_MARGIN = 40
export TOP_BAND = 240
export TOP_SRAM_GAP = 60
export TOP_TABLE_GAP = 300
export TOP_SRAM_WEST = 30
export TOP_QUEUE_WEST = 180
export TOP_QUEUE_GAP = 140
export TOP_MACRO_HALO = 10
TOP_OUTLINE := $(shell python3 $(PROJECT_DIR)/flow/floorplan/top_outline.py $(VIEWS_DIR)/scp_partition.lef \
	$(VIEWS_DIR)/$(TABLE_SRAM).lef $(VIEWS_DIR)/$(QUEUE_SRAM).lef 2>/dev/null)
export DIE_AREA = 0 0 $(TOP_OUTLINE)
export CORE_AREA = 10.12 10.88 $(shell python3 -c "print(round($(word 1,$(TOP_OUTLINE)) - 10.12, 2), round($(word 2,$(TOP_OUTLINE)) - 10.88, 2))" 2>/dev/null)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan/top_floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/floorplan/top_pins.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/floorplan/top_tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/floorplan/top_pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MAX_ROUTING_LAYER = met5
export MIN_ROUTING_LAYER = met1
# Clock nets that drive no register (trunk, H-tree, top branch and the upper
# levels of the tool's tree) route on the H-tree's layers
export TOP_CLOCK_ROUTING_LAYERS = met4-met5

# Placement
export PLACE_DENSITY = 0.50
# improve_placement ignores the conb_1 padding and left a tie cell against
# its neighbour (DPL-0033 in the placement check)
export ENABLE_DPO = 0
export SCAN_CHAINS = clk_core {8 9} clk_fabric {10}

# Global route: the stock adjustment. 0.45 and 0.35 on met1 and met2 overflowed
# 3,350 gcells in the band, against 28 with 0.2.
export GRT_LAYER_ADJUSTMENTS = met1 0.2 met2 0.2 met3 0.2 met4 0.2 met5 0.2
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/brockville_scp_pre_global_route.tcl
# A few overflowed gcells at the SRAM row edges are left to the detailed
# router rather than stopping the stage
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# The top's own global route repairs slew, capacitance, setup and hold on its
# parasitics, then repairs antennas with a margin
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/brockville_scp_post_global_route.tcl
# Five rounds: after one, 7 nets without a diode stayed up to 3.6 times
# over the ratio on met1 and met2 (runs/top_clock_antenna.rst), and after
# three, one queue SRAM output net kept 115 um of met3 to its repeater at a
# side-area ratio of 595 against 400 (runs/event_numbers_round.rst)
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/brockville_scp_pre_detail_route.tcl
# The top's tree balanced again on the routed top and the top routed again
# (flow/route/clock_rebalance.tcl), then a buffer beside each pin that the
# diode rounds leave over its antenna ratio, and a route of the changed nets
# (one scan net on the top of 2a7f3dd)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/brockville_scp_post_detail_route.tcl

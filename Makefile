# Brockville-SCP build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Six threads, fixed, so that placement repeats from run to run
NUM_CORES := 6

PARTITION_RESULTS = build/scp_partition/results/sky130hd/scp_partition/base
TOP_RESULTS = build/brockville_scp/results/sky130hd/brockville_scp/base
VIEWS = build/views
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(CURDIR)/build/$(1) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk

# A script of our own in the flow's environment. The flow's run target pipes
# through tee, which hides a failure, so the log is checked afterwards.
define run_script
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report/$(2).tcl RUN_LOG_NAME_STEM=$(3) $(4)
	@! grep -q '^Error' build/$(1)/logs/sky130hd/$(1)/base/$(3).log
endef

.PHONY: views synth-partition floorplan-partition place-partition abstract-partition \
	synth-top floorplan-top place-top route-top early-partition early-top \
	check-floorplan clean-partition clean-top

# Run-time views of the SRAMs
views: $(foreach name,$(SRAMS),$(VIEWS)/$(name).lib $(VIEWS)/$(name).lef)

$(VIEWS)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib flow/views/runtime_views.py
	@mkdir -p $(VIEWS)
	python3 flow/views/runtime_views.py liberty $< $@

$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef flow/views/runtime_views.py
	@mkdir -p $(VIEWS)
	python3 flow/views/runtime_views.py lef $< $@

# Partition
synth-partition:
	$(call orfs,scp_partition) synth
	python3 flow/report/cell_count.py build/scp_partition/reports/sky130hd/scp_partition/base/synth_stat.txt scp_partition

# The flow does not follow its settings or our hooks, so a floorplan or a
# placement older than either is removed first
stale = test ! -d $(1) || find $(1) -name $(2) \( ! -newer flow/settings.mk -o ! -newer flow/$(3)/config.mk \
	$(foreach hook,$(wildcard $(4)),-o ! -newer $(hook)) \) -delete
stale_floorplan = $(call stale,$(1),2_1_floorplan.odb,$(2),$(3) flow/floorplan/pins.tcl flow/floorplan/scan_replace.tcl)
stale_place = $(call stale,$(1),3_1_place_gp_skip_io.odb,$(2),flow/place/*.tcl)

floorplan-partition: synth-partition
	$(call stale_floorplan,$(PARTITION_RESULTS),scp_partition,flow/floorplan/partition_*.tcl)
	$(call orfs,scp_partition) floorplan

place-partition: floorplan-partition
	$(call stale_place,$(PARTITION_RESULTS),scp_partition)
	$(call orfs,scp_partition) place
	$(call orfs,scp_partition) 3_6_place_repair_timing
	$(call run_script,scp_partition,placed_timing,placed_timing_slow,REPORT_STAGE=3_6_place_repair_timing CORNERS=slow)
	$(call run_script,scp_partition,placed_timing,placed_timing_fast,REPORT_STAGE=3_6_place_repair_timing CORNERS=fast)

# Abstract of the placed partition for the top, one corner a session
abstract-partition: place-partition
	@mkdir -p $(VIEWS)
	$(call orfs,scp_partition) do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=slow
	python3 flow/views/runtime_views.py liberty --ideal-clock $(PARTITION_RESULTS)/scp_partition_slow.lib $(VIEWS)/scp_partition_slow.lib
	$(call orfs,scp_partition) do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=fast
	python3 flow/views/runtime_views.py liberty --ideal-clock $(PARTITION_RESULTS)/scp_partition_fast.lib $(VIEWS)/scp_partition_fast.lib
	python3 flow/views/runtime_views.py lef --free met5 $(PARTITION_RESULTS)/scp_partition.lef $(VIEWS)/scp_partition.lef

# Top
synth-top: views
	$(call orfs,brockville_scp) synth
	python3 flow/report/cell_count.py build/brockville_scp/reports/sky130hd/brockville_scp/base/synth_stat.txt brockville_scp

floorplan-top: synth-top
	$(call stale_floorplan,$(TOP_RESULTS),brockville_scp,flow/floorplan/top_*.tcl)
	$(call orfs,brockville_scp) floorplan

place-top: floorplan-top
	$(call stale_place,$(TOP_RESULTS),brockville_scp)
	$(call orfs,brockville_scp) place
	$(call orfs,brockville_scp) 3_6_place_repair_timing
	$(call run_script,brockville_scp,placed_timing,placed_timing_slow,REPORT_STAGE=3_6_place_repair_timing CORNERS=slow)
	$(call run_script,brockville_scp,placed_timing,placed_timing_fast,REPORT_STAGE=3_6_place_repair_timing CORNERS=fast)

route-top:
	$(call run_script,brockville_scp,global_route,global_route,REPORT_STAGE=3_6_place_repair_timing)

# Early sign-off on the placed databases
early-partition:
	signoff run signoff/scp_partition.toml --early $(PARTITION_RESULTS)/3_6_place_repair_timing.odb

early-top:
	signoff run signoff/brockville_scp.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.odb

check-floorplan:
	python3 scripts/check_floorplan.py

clean-partition:
	rm -rf build/scp_partition

clean-top:
	rm -rf build/brockville_scp

include test.mk

# Global route of the top in place of the flow's stage, which cannot end with
# overflow left: its incremental routes take no -allow_congestion (GRT-0116).
# A few overflowed gcells at the SRAM pins are left to the detailed router.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Buffers beside the macros' far pins, placed before the first route
source [file join [file dirname [info script]] macro_pin_buffers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
macro_pin_buffers $::env(TOP_MACRO_PIN_BUFFER_DISTANCE) $::env(TOP_MACRO_PIN_BUFFER_CELL) $::env(TOP_MACRO_PIN_MIN_SLACK)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
# the timer's parasitics follow the edits (EST-0104 in repair_design otherwise)
estimate_parasitics -placement

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_wns
report_tns
report_wns -min

# Repair on global-route parasitics: slew and capacitance, then setup and hold
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# Repeaters so that no wire runs longer than TOP_MAX_WIRE_LENGTH: longer
# wires into the partitions' pins broke the antenna ratio on met3 in the GDS,
# up to twice the limit, with a diode
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Buffers beside small gates at the far end of long wires (antenna), ahead of
# the timing repair, which sees them
estimate_parasitics -global_routing
global_route -start_incremental
far_load_buffers $::env(TOP_FAR_LOAD_DISTANCE) $::env(TOP_FAR_LOAD_GATE_AREA) $::env(TOP_FAR_LOAD_CELL) $::env(SC_LEF) \
  $::env(TOP_FAR_LOAD_MIN_SLACK) $::env(TOP_FAR_MACRO_PIN_DISTANCE)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_far_loads.rpt

estimate_parasitics -global_routing
global_route -start_incremental
if {[env_var_exists_and_non_empty TOP_USEFUL_SKEW_LIMIT]} {
  source [file join [file dirname [info script]] useful_skew.tcl]
  useful_skew $::env(TOP_SETUP_SLACK_MARGIN) $::env(TOP_USEFUL_SKEW_LIMIT)
}
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_SETUP_SLACK_MARGIN)
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_wns -min
far_macro_pin_report $::env(TOP_FAR_MACRO_PIN_DISTANCE)

# Antenna repair must add diodes to the H-tree's nets too (ODB-0373 on a
# dont_touch net otherwise), so their mark is lifted first
set ::scp_global_route 1
source [file join [file dirname [info script]] brockville_scp_pre_detail_route.tcl]
source $::env(POST_GLOBAL_ROUTE_TCL)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Leaf balance of the top's tree again, on the routed top. The tree stage
# balances on placement estimates, and on the top of d99f38b its sinks came
# 0.25 ns apart there and 0.59 ns apart once routed (5.70 to 6.29 ns at ss),
# wider than the partitions' registers (5.75 to 6.16 ns), so the top set both
# ends of the skew across the levels. The step writes the database, plans in
# a session of its own on extracted parasitics
# (flow/route/clock_rebalance_plan.tcl), takes off balance cells below which
# the top is late, adds clkbuf_8 cells ahead of subtrees that are early, and
# routes the top again from its global route.

set ::rebalance_dir [file dirname [info script]]

proc rebalance_run_plan {stage edits} {
  set ::env(REBALANCE_STAGE) $stage
  set ::env(REBALANCE_PLAN) $::env(RESULTS_DIR)/$stage.plan.tcl
  set ::env(REBALANCE_REPORT) $::env(REPORTS_DIR)/$stage.rpt
  set ::env(REBALANCE_PLAN_EDITS) $edits
  file delete $::env(REBALANCE_PLAN)
  write_db $::env(RESULTS_DIR)/$stage.odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::rebalance_dir clock_rebalance_plan.tcl] >@ stdout 2>@ stderr
  if {![file exists $::env(REBALANCE_PLAN)]} { utl::error FLW 943 "no plan from $stage" }
  source $::env(REBALANCE_PLAN)
  file delete $::env(RESULTS_DIR)/$stage.odb $::env(REBALANCE_PLAN)
}

proc rebalance_apply {} {
  set block [ord::get_db_block]
  set changed [dict create]

  foreach name $::rebalance_removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 944 "balance cell $name not found" }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach load [$output_net getITerms] {
      if {![$load isInputSignal]} continue
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set changed [$input_net getName] $input_net
  }

  set master [[ord::get_db] findMaster $::rebalance_cell]
  set added {}
  foreach pad $::rebalance_pads {
    lassign $pad x y names
    set loads {}
    foreach name $names {
      lassign $name inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { utl::error FLW 944 "clock load $inst_name not found" }
      lappend loads [$inst findITerm $pin_name]
    }
    set net [[lindex $loads 0] getNet]
    while {[$block findInst clock_rebalance_pad_[incr ::rebalance_count]] ne "NULL"} {}
    set name clock_rebalance_pad_$::rebalance_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
      [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    [$inst findITerm X] connect $pad_net
    foreach load $loads {
      $load disconnect
      $load connect $pad_net
    }
    lappend added $inst
    dict set changed [$net getName] $net
    dict set changed [$pad_net getName] $pad_net
  }

  # Only the new cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # The top is routed again from its global route, and the diodes of the
  # first route go with its wires. An incremental route after these changes
  # stopped with DRT-1231 (a pin without an access point) at a counter
  # flop's reset pin 90 um from the nearest change, on a net that it had
  # ripped up in passing, and with an incremental global route of the
  # changed nets the detailed route kept 56 shorts and spacing violations on
  # them where the first route had ended clean. Routed again with the first
  # route's diodes left in place, the top broke the antenna rule on 318 nets
  # against 87 after the first route, and the repair adds no diode to a net
  # that has one (GRT-0243).
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr wires
  }
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    odb::dbInst_destroy $inst
    incr diodes
  }
  utl::info FLW 945 "[llength $::rebalance_removals] balance cells removed, [llength $added] added, [dict size $changed] clock nets changed, $wires nets to route again, $diodes diodes removed"

  # As in the global route stage, the trunk, H-tree and top branch are
  # planned without their non-default rule (flow/route/pre_global_route.tcl),
  # and the antenna repair works with the stage's margin
  # (flow/route/brockville_scp_post_global_route.tcl)
  set ruled {}
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net detail_route_rule]
    if {$property eq "NULL"} continue
    $net setNonDefaultRule NULL
    lappend ruled $net [$property getValue]
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt {*}$::env(TOP_GLOBAL_ROUTE_ARGS)
  repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance_antenna.rpt

  # Slew and capacitance with the margin repair's diodes counted. Routed
  # again without this, one net (a buf_2 into one gate and nine diodes,
  # 0.534 ns at global route) came to 0.7545 ns at ss against 0.75.
  estimate_parasitics -global_routing
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance_repair.rpt
  foreach {net rule} $ruled { $net setNonDefaultRule [$block findNonDefaultRule $rule] }
  detailed_route {*}$::all_args

  # Diodes for the new route, as after the first
  set rounds 0
  while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
}

set ::rebalance_count 0
rebalance_run_plan 5_2_route_rebalance 1
lassign $::rebalance_figures top_low top_high partition_low partition_high before after
utl::info FLW 946 [format "before the rebalance: top sinks %.4f to %.4f ns, partition registers %.4f to %.4f ns, %d top sinks before and %d after them" \
  $top_low $top_high $partition_low $partition_high $before $after]
if {[llength $::rebalance_removals] + [llength $::rebalance_pads] > 0} {
  rebalance_apply
  rebalance_run_plan 5_2_route_rebalanced 0
  lassign $::rebalance_figures top_low top_high partition_low partition_high before after
  utl::info FLW 947 [format "after the rebalance: top sinks %.4f to %.4f ns, partition registers %.4f to %.4f ns, %d top sinks before and %d after them" \
    $top_low $top_high $partition_low $partition_high $before $after]
}

# ECO round on a routed database: slew, capacitance, setup and hold repair on
# extracted parasitics, a buffer at every output port that logic drives
# directly, then incremental routing of the nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(SCP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Extraction with the kit's OpenRCX rules and the via resistances of its
# technology data, max RC for the slow corner and min RC for the fast one
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_corners {rules spef_prefix} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach {corner extreme} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef ${spef_prefix}_$corner.spef
  }
}

proc read_corners {spef_slow spef_fast} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
}

# A driver without parasitics is allowed only on a net without wires (tie
# cells, dummy clock loads), so a SPEF of another layout stops the round
proc check_annotation {} {
  set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  set missing {}
  set counts {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      lappend counts $count
      set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      set port [get_ports -quiet $pin_name]
      if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } elseif {$port ne ""} {
        set net [[sta::sta_to_db_port $port] getNet]
      } else {
        utl::error FLW 980 "unannotated driver $pin_name not found"
      }
      if {$section eq "partial" || ($net ne "NULL" && [$net getWire] ne "NULL")} {
        lappend missing $pin_name
      }
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 980 "unexpected line in the parasitics annotation report: $line"
    }
  }
  if {[llength $counts] != 2} {
    utl::error FLW 980 "parasitics annotation report without its two counts"
  }
  if {[llength $missing] > 0} {
    utl::error FLW 980 "[llength $missing] routed drivers without parasitics, [lrange $missing 0 9]"
  }
  utl::info FLW 980 "parasitics on every routed net, [lindex $counts 0] unrouted drivers without"
}

# Timing, slew and capacitance at every corner, in the log and in eco_WHEN.rpt
proc eco_report {when} {
  set file $::env(REPORTS_DIR)/eco_$when.rpt
  sta::redirect_file_begin $file
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
  sta::redirect_file_end
  utl::info FLW 981 [format "ECO %s: setup WNS %.3f ns TNS %.3f ns (%d endpoints), hold WNS %.3f ns TNS %.3f ns (%d endpoints), %d slew and %d capacitance violations" \
    $when [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Nets named in a check_antennas report
proc antenna_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (.+)$} $line -> name]} { lappend names $name }
  }
  close $file
  return $names
}

# Parasitics of the routed input: sign-off's SPEF when ECO_SPEF_DIR names its
# folder, else our own extraction. Extraction rewrites every net's wire as
# long paths in the order of its RC tree, and the detailed router misreads a
# turn onto a point with an extension in such a path as one diagonal wire
# (DRT-1010) on nets that the round never touched. The input is therefore
# extracted in a session of its own, and this session's wires stay as the
# router wrote them.
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  set spef_slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
  set spef_fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
} else {
  set spef_prefix $::env(RESULTS_DIR)/eco_routed
  set spef_slow ${spef_prefix}_slow.spef
  set spef_fast ${spef_prefix}_fast.spef
  file delete $spef_slow $spef_fast
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << "
    if {\[catch {
      read_db $::env(RESULTS_DIR)/6_0_routed.odb
      proc extract_corners {rules spef_prefix} {[info body extract_corners]}
      extract_corners $rules $spef_prefix
    } message\]} {
      puts \"Error: \$message\"
      exit 1
    }
  " >@ stdout 2>@ stderr
}
foreach spef [list $spef_slow $spef_fast] {
  if {![file exists $spef]} { utl::error FLW 982 "no parasitics in $spef" }
}
read_corners $spef_slow $spef_fast
check_annotation
eco_report before

# Placement and wires before the edits, and each signal net's pins with their
# cells' masters, places and orientations
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set print {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    lappend print $opcode
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lappend print [$decoder getPoint] [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend print [$decoder getPoint_ext] [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend print [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend print [[$decoder getVia] getName]
    }
  }
  return $print
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [wire_print $net]
}

# Antenna nets of the input, which diodes do not always cure
check_antennas -report_file $reports/eco_antennas_input.log
set input_antennas [antenna_nets $reports/eco_antennas_input.log]

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Output ports behind logic get a buffer of their own. Any buffer counts,
# delay cells too, so a port that hold repair padded is left alone.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver_cell ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] }
  }
  if {$driver_cell eq "" || [get_property [lindex $driver_cell 0] is_buffer]} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name eco_port_[$bterm getName]
}

# Output ports whose driver stands more than 50 um away get a buffer beside
# the port. The partition's output buffers stood up to 358 um from their
# ports, a buf_2 behind some 90 fF of wire; its timing model carries that
# wire as 0.09 pF of pin capacitance, and the top read 0.77 to 0.83 ns of
# slew at ss on four event outputs, against 0.75.
set far_ports 0
set far_limit [ord::microns_to_dbu 50.0]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set port_box [$bterm getBBox]
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set far [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]
  }
  if {$far <= $far_limit} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]] \
    -buffer_name eco_port_far_[incr far_ports]
}
utl::info FLW 992 "ECO: $far_ports output ports given a buffer beside them (driver over 50 um away)"

# The timer's pin of an instance terminal: the instance's name keeps its own
# escapes, and a bus bit's brackets stand as they are after it
proc iterm_sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 993 "no single timer pin for $name"
  }
  return $pin
}

# Antenna nets of the input that already have diodes: the router's repair
# adds none to such a net (GRT-0243), and on the top 11 to 22 diodes had not
# cured single runs of 500 to 1,000 um into small gates. A buffer beside
# each violating pin takes the long wire on its own input, whose gate area is
# 3 to 12 times larger, and leaves a stub into the pin.
proc antenna_pins {report} {
  set pins {}
  set net ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (.+)$} $line -> net]} continue
    if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      lappend pins $net $pin
      set net ""
    }
  }
  close $file
  return $pins
}
set antenna_buffer_cell sky130_fd_sc_hd__buf_8
set antenna_buffers 0
foreach {net_name pin_name} [antenna_pins $reports/eco_antennas_input.log] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 988 "antenna net $net_name not found" }
  set has_diode 0
  foreach iterm [$net getITerms] {
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} { set has_diode 1 }
  }
  if {!$has_diode} continue
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 988 "antenna pin $pin_name not found" }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { utl::error FLW 988 "antenna pin $pin_name not found" }
  set box [$iterm getBBox]
  set pin [iterm_sta_pin $iterm]
  insert_buffer -net [get_nets [$net getName]] -load_pins $pin -buffer_cell $antenna_buffer_cell \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name eco_antenna_buffer_[incr antenna_buffers] -net_name eco_antenna_net_$antenna_buffers
}
utl::info FLW 989 "ECO: $antenna_buffers antenna buffers ($antenna_buffer_cell) beside violating pins of nets with diodes"

repair_design -slew_margin 10 -cap_margin 10
# On sign-off's own parasitics, sign-off read the partition's worst endpoint
# 0.049 ns worse than this session does (-0.128 against -0.079 ns), hence the
# setup margin of 0.1 ns
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move in legalization, and any conb_1 that
# already abuts a neighbour. Antenna diodes are placed after the flow's last
# legalization and can end up against a tie cell, so such a tie cell is left
# free here and gets its padding.
set left_edges [dict create]
set right_edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set left_edges "[$box yMin] [$box xMin]" 1
  dict set right_edges "[$box yMin] [$box xMax]" 1
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    if {[dict exists $right_edges "[$box yMin] [$box xMin]"] || [dict exists $left_edges "[$box yMin] [$box xMax]"]} continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Cells added, resized, moved and removed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  } elseif {$location ne [$inst getLocation]} {
    lappend moved "$name $location [$inst getLocation]"
  }
}
set removed {}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { lappend removed "$name [lindex [dict get $before $name] 0]" }
}
utl::info FLW 983 "ECO cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed"

# Nets that are new, or whose pins were added, removed, resized or moved,
# lose their wires
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  dict set changed $name $net
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 970 "ECO: [dict size $changed] nets to route again"

# The level's own global route decides whether overflow may be left to the
# detailed router (the top's few gcells at the SRAM row edges)
set incremental_args {}
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
  lappend incremental_args -allow_congestion
}
global_route -end_incremental {*}$incremental_args

# Detailed route, then antenna repair with a route after each round, ahead of
# fill. With no net changed the detailed router is not run at all, because on
# a routed input it still rewires about a hundred nets of its own accord.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty ECO_ROUTE_ARGS]} {
  lappend route_args {*}$::env(ECO_ROUTE_ARGS)
}
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the round did not touch, whose wire it tried to repair beside a new
# cell (on the top, a counter flop's reset pin beside an antenna buffer).
# That net loses its wire and gets a guide, and the route runs again. On the
# top the route after such a retry reworked 9,934 nets and ended with 127
# violations (runs/top_clock_antenna.rst), so the top does not take the round.
proc eco_detailed_route {route_args} {
  global block incremental_args
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    # The error names only its code; the pin is in the logged message
    set text $message
    set log_file $::env(LOG_DIR)/eco.log
    if {[file exists $log_file]} {
      set channel [open $log_file]
      set text [read $channel]
      close $channel
    }
    set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 5 || $message ne "DRT-1231" || [llength $found] == 0} {
      utl::error FLW 990 "detailed route failed: $message"
    }
    set pin_name [lindex $found end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 990 "detailed route failed at $pin_name, which is not found" }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::info FLW 991 "DRT-1231 at $pin_name: net [$net getName] loses its wire and is routed again"
    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    global_route -end_incremental {*}$incremental_args
  }
}

set route_violations 0
set routes 0
if {[dict size $changed] > 0} {
  eco_detailed_route $route_args
  set route_violations [drt::detailed_route_num_drvs]
  incr routes
} else {
  utl::info FLW 987 "ECO: no net changed, so the input's wires stay as they are"
}
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  eco_detailed_route $route_args
  set route_violations [drt::detailed_route_num_drvs]
  incr routes
  incr antenna_rounds
}
set antenna_count [check_antennas -report_file $reports/eco_antennas.log]
set antenna_left [antenna_nets $reports/eco_antennas.log]
if {[llength $antenna_left] != $antenna_count} {
  utl::error FLW 986 "antenna report names [llength $antenna_left] nets, the check counted $antenna_count"
}
set antenna_old {}
foreach name $antenna_left {
  if {$name in $input_antennas} { lappend antenna_old $name }
}
set routed [design_is_routed]

# Diodes, and nets that the router rewired besides the changed ones
set diodes [expr {[llength [$block getInsts]] - [dict size $before] + [llength $removed] - [llength $added]}]
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || ![dict exists $wires_before $name]} continue
  if {[dict get $wires_before $name] ne [wire_print $net]} { lappend rewired $name }
}

set file [open $reports/eco_changes.rpt w]
foreach {title lines} [list "cells added" $added "cells resized (old, new master)" $resized \
    "cells moved (old, new location)" $moved "cells removed" $removed \
    "nets routed again" [lsort [dict keys $changed]] "nets rewired by the router besides" [lsort $rewired] \
    "antenna nets left" $antenna_left] {
  puts $file "$title: [llength $lines]"
  foreach line $lines { puts $file "  $line" }
}
close $file
utl::info FLW 984 "ECO route: $routes detailed routes, $route_violations violations, [llength $rewired] more nets rewired by the router, $diodes diodes in $antenna_rounds antenna repairs, $antenna_count antenna nets left ([llength $antenna_old] of them in the input)"

# A round that is not clean leaves 6_1_fill-failed.odb and its timing, and
# stops
set clean [expr {$route_violations == 0 && $antenna_count == 0 && $routed}]
if {$clean} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
}

# Timing on the new route, extracted after the database is written because
# extraction rewrites the wires
extract_corners $rules $::env(RESULTS_DIR)/eco_final
read_corners $::env(RESULTS_DIR)/eco_final_slow.spef $::env(RESULTS_DIR)/eco_final_fast.spef
check_annotation
eco_report after

if {!$clean} {
  utl::error FLW 985 "ECO route not clean: $route_violations violations, $antenna_count antenna nets, all nets routed: $routed"
}

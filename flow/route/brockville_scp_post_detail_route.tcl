# Leaf balance of the top's tree on the routed top, then the antenna nets
# that the diode rounds leave
source [file join [file dirname [info script]] clock_rebalance.tcl]

# The router's repair adds a diode somewhere on a violating net, and on the
# top of 2a7f3dd one net kept the same met1 side-area violation at a scan
# flop's SCD pin through five rounds, each with a new diode that did not
# join the violating piece (692.56 against 400). Such a pin gets a buffer
# beside it instead: the long wire then ends at the buffer's input, whose
# gate area is several times the pin's, and only a short stub reaches the
# pin. The changed nets lose their wires and are routed again.

set block [ord::get_db_block]
set antenna_report $::env(REPORTS_DIR)/drt_antennas_diodes.log
if {[check_antennas -report_file $antenna_report] == 0} {
  utl::info FLW 960 "no antenna net left after the diode rounds"
  return
}

# Violating pins by net, from the check's report
set violations {}
set net_name ""
set channel [open $antenna_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Net: (.+)$} $line -> net_name]} continue
  if {$net_name ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    lappend violations $net_name $pin_name
    set net_name ""
  }
}
close $channel
if {[llength $violations] == 0} {
  utl::error FLW 961 "antenna check failed, but no pin was read from $antenna_report"
}

global_route -start_incremental

set buffer_cell sky130_fd_sc_hd__buf_8
set buffers {}
set changed {}
foreach {net_name pin_name} $violations {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 962 "antenna net $net_name not found" }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 962 "antenna pin $pin_name not found" }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { utl::error FLW 962 "antenna pin $pin_name not found" }
  set box [$iterm getBBox]
  set number [expr {[llength $buffers] + 1}]
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell $buffer_cell \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name antenna_buffer_$number -net_name antenna_buffer_net_$number

  # The tool may add a suffix to the names, so the buffer is found from the
  # pin's new net
  set buffer_net [$iterm getNet]
  foreach driver [$buffer_net getITerms] {
    if {[$driver isOutputSignal]} { lappend buffers [$driver getInst] }
  }
  lappend changed $net $buffer_net
}

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $buffers || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
utl::info FLW 963 "[llength $buffers] antenna buffers ($buffer_cell) beside violating pins, [llength $changed] nets to route again"

detailed_route {*}$::all_args

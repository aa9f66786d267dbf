# Clock arrival at every register and macro clock pin, at the one corner that
# CORNERS names, with the flow SDC read afresh

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Rising arrival at each clock pin of clk_core's registers and macros
set clock_pins [all_registers -clock_pins]
foreach inst [get_cells -hierarchical *] {
  if {[string match sky130_sram_* [get_property $inst ref_name]]} {
    set clock_pins [concat $clock_pins [get_pins -of_objects $inst -filter "direction == input" */clk*]]
  }
}
# Late arrivals, or early ones where CLOCK_ARRIVAL is early (hold budgets).
# With LATENCY_FROM_PIN the driver that the SDC puts on the clock port is
# left out (the earliest arrival on the port's net), because a level up the
# tap's arrival holds the real one.
set arrival_property arrival_max_rise
if {[info exists ::env(CLOCK_ARRIVAL)] && $::env(CLOCK_ARRIVAL) eq "early"} {
  set arrival_property arrival_min_rise
}
set pin_arrival 0.0
if {[info exists ::env(LATENCY_FROM_PIN)]} {
  set pin_arrival 1e9
  foreach load [get_pins -of_objects [get_nets clk_core]] {
    set pin_arrival [expr {min($pin_arrival, [get_property $load $arrival_property])}]
  }
}
set arrivals {}
foreach pin $clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *dlclkp* $master]} continue
  set arrival [get_property $pin $arrival_property]
  if {$arrival eq ""} continue
  set arrival [expr {$arrival - $pin_arrival}]
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} { utl::error FLW 940 "no register clock pins found" }
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
set total 0.0
foreach item $arrivals { set total [expr {$total + [lindex $item 0]}] }
set mean [expr {$total / $count}]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin

puts "\n== clock arrival ($arrival_property, less [format %.3f $pin_arrival] ns at the pin), corner $::env(CORNERS)"
puts [format "registers  %d" $count]
puts [format "earliest   %.3f ns  %s" $earliest $earliest_pin]
puts [format "latest     %.3f ns  %s" $latest $latest_pin]
puts [format "mean       %.3f ns" $mean]
puts [format "spread     %.3f ns" [expr {$latest - $earliest}]]

# distribution in 0.1 ns bins
set bins [dict create]
foreach item $arrivals {
  set bin [expr {int(floor([lindex $item 0] * 10.0))}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %.1f ns  %d" [expr {$bin / 10.0}] [dict get $bins $bin]]
}

if {[info exists ::env(LATENCY_FILE)]} {
  set handle [open $::env(LATENCY_FILE) w]
  puts $handle [format "%.3f" $mean]
  close $handle
  set handle [open $::env(LATENCY_FILE).range w]
  puts $handle [format "%.3f %.3f" $earliest $latest]
  close $handle
}

puts "\n== skew"
report_clock_skew

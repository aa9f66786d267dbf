# Top clock sinks against the partitions' registers on a routed database,
# and the leaf changes that bring them together, written as a Tcl file for
# flow/route/clock_rebalance.tcl. Runs in a session of its own, because
# extraction rewrites the wires of the session that it runs in.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REBALANCE_STAGE).odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. report htree_report.tcl]
set block [ord::get_db_block]

# Extraction with the kit's OpenRCX rules at max RC and the via resistances
# of its technology data, as in the ECO round
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set spef $::env(RESULTS_DIR)/$::env(REBALANCE_STAGE).spef
write_spef $spef
read_spef $spef
file delete $spef
set_propagated_clock [all_clocks]

# Partition registers from its clock pin: the range that the views give from
# the port, less the port driver that the partition's SDC puts on it (the
# difference of the mean latency from the port and from the pin)
proc rebalance_read_figures {path} {
  if {![file exists $path]} { utl::error FLW 940 "no partition latency in $path" }
  set channel [open $path]
  set figures [string trim [read $channel]]
  close $channel
  return $figures
}
set from_port [lindex [rebalance_read_figures $::env(SCP_PARTITION_LATENCY_FILE)] 0]
set from_pin [lindex [rebalance_read_figures $::env(SCP_PARTITION_SLOW_LATENCY_FILE)] 0]
lassign [rebalance_read_figures $::env(SCP_PARTITION_LATENCY_FILE).range] port_low port_high
set driver [expr {$from_port - $from_pin}]

lassign [htree_sinks] taps top
set tap_low 1e9
set tap_high -1e9
foreach pin $taps {
  set arrival [htree_arrival $pin slow]
  set tap_low [expr {min($tap_low, $arrival)}]
  set tap_high [expr {max($tap_high, $arrival)}]
}
set partition_low [expr {$tap_low + $port_low - $driver}]
set partition_high [expr {$tap_high + $port_high - $driver}]
set margin $::env(TOP_CLOCK_REBALANCE_MARGIN)
set low [expr {$partition_low + $margin}]
set high [expr {$partition_high - $margin}]

# Top sinks' arrivals, by instance terminal
set arrivals [dict create]
set top_low 1e9
set top_high -1e9
foreach name $top {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals [sta::sta_to_db_pin $pin] $arrival
  if {$arrival < $top_low} {
    set top_low $arrival
    set early_name $name
  }
  if {$arrival > $top_high} {
    set top_high $arrival
    set late_name $name
  }
}

# Earliest and latest sink below each load of a clock net
proc rebalance_walk {net} {
  set low 1e9
  set high -1e9
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[dict exists $::arrivals $load]} {
      set load_low [dict get $::arrivals $load]
      set load_high $load_low
    } else {
      set load_low 1e9
      set load_high -1e9
      foreach output [[$load getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [rebalance_walk [$output getNet]] output_low output_high
        set load_low [expr {min($load_low, $output_low)}]
        set load_high [expr {max($load_high, $output_high)}]
      }
    }
    set ::subtree_low($load) $load_low
    set ::subtree_high($load) $load_high
    set low [expr {min($low, $load_low)}]
    set high [expr {max($high, $load_high)}]
  }
  return [list $low $high]
}

# Delay of a cell from its input to the loads' side of its output
proc rebalance_cell_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# Balance cells of the tree stage and of this step
proc rebalance_is_pad {inst} {
  return [regexp {^(leaf_pad|clock_rebalance_pad)_} [$inst getName]]
}

# A subtree that lies wholly before the window gets a delay cell ahead of
# it, and early registers beside later branches get one for each cluster of
# them
proc rebalance_plan_early {net low high pad_delay} {
  set early {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![info exists ::subtree_low($load)]} continue
    set load_low $::subtree_low($load)
    set load_high $::subtree_high($load)
    if {$load_high < $load_low} continue
    set inst [$load getInst]
    set sink [dict exists $::arrivals $load]
    if {$load_high < $low && $load_high + $pad_delay <= $high} {
      if {$sink} {
        lappend early $load
      } else {
        set box [$inst getBBox]
        lappend ::pads [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [list [list [$inst getName] [[$load getMTerm] getName]]] $load_low $load_high]
      }
      continue
    }
    if {$sink} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        rebalance_plan_early [$output getNet] $low $high $pad_delay
      }
    }
  }

  set clusters {}
  foreach load $early {
    set box [$load getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [$box yCenter]]
    set found -1
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cluster_x cluster_y members
      if {abs($cluster_x - $x) + abs($cluster_y - $y) < 80.0} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend clusters [list $x $y [list $load]]
    } else {
      lassign [lindex $clusters $found] cluster_x cluster_y members
      set count [llength $members]
      lappend members $load
      lset clusters $found [list [expr {($cluster_x * $count + $x) / ($count + 1)}] \
        [expr {($cluster_y * $count + $y) / ($count + 1)}] $members]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x y members
    set names [lmap load $members { list [[$load getInst] getName] [[$load getMTerm] getName] }]
    set cluster_low [tcl::mathfunc::min {*}[lmap load $members { dict get $::arrivals $load }]]
    set cluster_high [tcl::mathfunc::max {*}[lmap load $members { dict get $::arrivals $load }]]
    lappend ::pads [list $x $y $names $cluster_low $cluster_high]
  }
}

# A late sink loses the deepest balance cell above it whose removal keeps
# that cell's whole subtree in the window, so that as few sinks as possible
# move. Where one chosen cell lies below another, only the lower one goes.
# A cell whose input edge is slower than 0.15 ns at ss stays: its loads join
# that net, and two point queue registers behind such a cell (0.25 ns at
# ss) then saw 168 ps at tt in sign-off, against 150 ps.
proc rebalance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}
proc rebalance_plan_late {root_net low high} {
  set chosen [dict create]
  dict for {load arrival} $::arrivals {
    if {$arrival <= $high} continue
    set net [$load getNet]
    while {$net ne "NULL" && $net ne $root_net} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set input [rebalance_input $driver]
      if {$input eq ""} break
      if {[rebalance_is_pad $driver] && $::subtree_high($input) > $high
          && [get_property [get_pins [$driver getName]/A] slew_max] <= 0.15} {
        set delay [rebalance_cell_delay $driver]
        if {$::subtree_low($input) - $delay >= $low} {
          dict set chosen [$driver getName] [list $delay $::subtree_low($input) $::subtree_high($input)]
          break
        }
      }
      set net [$input getNet]
    }
  }
  # cells with a chosen cell below them stay
  set block [ord::get_db_block]
  set above [dict create]
  foreach name [dict keys $chosen] {
    set net [[rebalance_input [$block findInst $name]] getNet]
    while {$net ne "NULL" && $net ne $root_net} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [rebalance_input $driver] eq ""} break
      dict set above [$driver getName] 1
      set net [[rebalance_input $driver] getNet]
    }
  }
  dict for {name figures} $chosen {
    if {[dict exists $above $name]} continue
    lappend ::removals [concat [list $name] $figures]
  }
}

# The delay that a new cell is taken to add: the median of the tree stage's
# clkbuf_8 balance cells
set pad_cell sky130_fd_sc_hd__clkbuf_8
set delays {}
foreach inst [$block getInsts] {
  if {[rebalance_is_pad $inst] && [[$inst getMaster] getName] eq $pad_cell} {
    lappend delays [rebalance_cell_delay $inst]
  }
}
if {[llength $delays] == 0} { utl::error FLW 941 "no $pad_cell balance cell to take a delay from" }
set delays [lsort -real $delays]
set pad_delay [lindex $delays [expr {[llength $delays] / 2}]]

set root_net [[[$block findInst top_branch_root] findITerm X] getNet]
rebalance_walk $root_net
set removals {}
set pads {}
if {$::env(REBALANCE_PLAN_EDITS)} {
  rebalance_plan_late $root_net $low $high
  rebalance_plan_early $root_net $low $high $pad_delay
}

# Sinks outside the window
set before 0
set after 0
dict for {load arrival} $arrivals {
  if {$arrival < $partition_low} { incr before }
  if {$arrival > $partition_high} { incr after }
}

set report [open $::env(REBALANCE_REPORT) w]
puts $report "# Generated by flow/route/clock_rebalance_plan.tcl"
puts $report [format "taps                        %.4f to %.4f ns" $tap_low $tap_high]
puts $report [format "partition registers         %.4f to %.4f ns (%.3f to %.3f from the pin)" $partition_low $partition_high \
  [expr {$port_low - $driver}] [expr {$port_high - $driver}]]
puts $report [format "window with margin %.3f     %.4f to %.4f ns" $margin $low $high]
puts $report [format "earliest top sink           %.4f ns %s" $top_low $early_name]
puts $report [format "latest top sink             %.4f ns %s" $top_high $late_name]
puts $report [format "skew across both levels     %.4f ns" [expr {max($top_high, $partition_high) - min($top_low, $partition_low)}]]
puts $report "top sinks before the partitions' registers: $before, after them: $after"
puts $report [format "delay taken for a new %s: %.4f ns" $pad_cell $pad_delay]
puts $report "balance cells to remove: [llength $removals]"
foreach removal $removals { puts $report [format "  %s  delay %.4f  subtree %.4f to %.4f" {*}$removal] }
puts $report "delay cells to add: [llength $pads]"
foreach pad $pads {
  lassign $pad x y names pad_low pad_high
  puts $report [format "  at %.1f %.1f  subtree %.4f to %.4f  %s" $x $y $pad_low $pad_high [join [lmap name $names { join $name / }] " "]]
}
close $report

set plan [open $::env(REBALANCE_PLAN) w]
puts $plan "# Generated by flow/route/clock_rebalance_plan.tcl"
puts $plan [list set ::rebalance_cell $pad_cell]
puts $plan [list set ::rebalance_removals [lmap removal $removals { lindex $removal 0 }]]
puts $plan [list set ::rebalance_pads [lmap pad $pads { lrange $pad 0 2 }]]
puts $plan [list set ::rebalance_figures [list $top_low $top_high $partition_low $partition_high $before $after]]
close $plan
utl::info FLW 942 [format "top sinks %.4f to %.4f ns, partition registers %.4f to %.4f ns: %d removals and %d delay cells planned" \
  $top_low $top_high $partition_low $partition_high [llength $removals] [llength $pads]]

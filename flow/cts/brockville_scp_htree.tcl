# Top clock: scripted trunk and H-tree to the partitions, the tool's tree for the top's own sinks

source [file join [file dirname [info script]] .. place padding.tcl]
source [file join [file dirname [info script]] .. report htree_report.tcl]

set block [ord::get_db_block]
set tree_cell sky130_fd_sc_hd__clkbuf_16
set segment_length 800.0

if {[$block findInst htree_head] ne "NULL"} {
  utl::error FLW 950 "the H-tree is already built, start again from 3_place.odb"
}

# Partition insertion delay, in ns at ss (and optionally at ff)
set latency_text ""
if {[info exists ::env(SCP_PARTITION_LATENCY_FILE)] && [file exists $::env(SCP_PARTITION_LATENCY_FILE)]} {
  set channel [open $::env(SCP_PARTITION_LATENCY_FILE)]
  set latency_text [string trim [read $channel]]
  close $channel
} elseif {[info exists ::env(SCP_PARTITION_LATENCY)]} {
  set latency_text [string trim $::env(SCP_PARTITION_LATENCY)]
}
if {![string is double -strict [lindex $latency_text 0]]} {
  utl::error FLW 951 "no partition clock latency: give scp_partition.clock_latency in the views or SCP_PARTITION_LATENCY"
}
set ::htree_partition_latency $latency_text
if {[info exists ::env(SCP_PARTITION_LATENCY_FILE)] && [file exists $::env(SCP_PARTITION_LATENCY_FILE).range]} {
  set channel [open $::env(SCP_PARTITION_LATENCY_FILE).range]
  set ::htree_partition_range [string trim [read $channel]]
  close $channel
}

# These figures hold the clock driver that the partition's SDC puts on its
# port, where the top's own row buffer, already in the tap's arrival, drives
# the pin. The latency from the pin (without that driver, 2.890 against
# 3.112 ns) gives the share to take off, or the match puts the partitions'
# registers that much before the top's.
if {[info exists ::env(SCP_PARTITION_SLOW_LATENCY_FILE)] && [file exists $::env(SCP_PARTITION_SLOW_LATENCY_FILE)]} {
  set channel [open $::env(SCP_PARTITION_SLOW_LATENCY_FILE)]
  set from_pin [lindex [string trim [read $channel]] 0]
  close $channel
  set driver [expr {[lindex $latency_text 0] - $from_pin}]
  set ::htree_partition_latency [lreplace $latency_text 0 0 $from_pin]
  if {[info exists ::htree_partition_range]} {
    set ::htree_partition_range [lmap value $::htree_partition_range { format %.3f [expr {$value - $driver}] }]
  }
  utl::info FLW 963 "partition latency [format %.3f $from_pin] ns from its pin, [format %.3f $driver] ns of port driver taken off"
}

proc htree_um {value} { return [ord::dbu_to_microns $value] }

# Partition taps, rows and the array's centre
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scp_partition"} continue
  set pin [$inst findITerm clk_core]
  set box [$pin getBBox]
  lappend taps [list [$inst getName] $pin [htree_um [$box xCenter]] [htree_um [$box yCenter]]]
}
if {[llength $taps] != 4} { utl::error FLW 953 "expected four partition clock pins, found [llength $taps]" }
set taps [lsort -index 0 $taps]
set centre_x 0.0
set row_ys {}
foreach tap $taps {
  set centre_x [expr {$centre_x + [lindex $tap 2] / 4.0}]
  lappend row_ys [format %.2f [lindex $tap 3]]
}
set row_ys [lsort -real -unique $row_ys]
if {[llength $row_ys] != 2} { utl::error FLW 954 "partition clock pins are not in two rows: $row_ys" }
set centre_y [expr {([lindex $row_ys 0] + [lindex $row_ys 1]) / 2.0}]

# Root at the middle of the band between the array and the SRAM rows, and the
# trunk's path up the west side channel
set array_top 0
set array_west 1e9
set sram_bottom 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "scp_partition"} {
    set array_top [expr {max($array_top, [htree_um [$box yMax]])}]
    set array_west [expr {min($array_west, [htree_um [$box xMin]])}]
  } else {
    set sram_bottom [expr {min($sram_bottom, [htree_um [$box yMin]])}]
  }
}
set root_x $centre_x
set root_y [expr {($array_top + $sram_bottom) / 2.0}]
set channel_x [expr {([htree_um [[$block getCoreArea] xMin]] + $array_west) / 2.0}]

# The north region of the top's tree: above the table row, west of the
# queue rows' east end
set table_top 0
set queue_east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "scp_partition"} continue
  set box [$inst getBBox]
  if {[htree_um [$box yMin]] < $sram_bottom + 1.0} {
    set table_top [expr {max($table_top, [htree_um [$box yMax]])}]
  } else {
    set queue_east [expr {max($queue_east, [htree_um [$box xMax]])}]
  }
}

# The script runs twice. As the PRE_CTS_TCL hook it takes the partitions off
# clk_core and moves the clock port's pin to the top's root at the centre of
# the band, so that the stock call builds the tool's trees for the top's own
# sinks from there. We do not build our trunk first, because the tool balances
# latency only along paths that start on the clock's port net and sees
# through clock gates only when it builds a whole clock: with a root of our
# own and -clk_nets, gated branches ended 3.5 ns apart. A tree built from the
# corner pin and then hung at the root left its leaf groups over 2 ns apart.
# A second clock_tree_synthesis in the session stops with CTS-0065, so the
# hook cannot call it itself. From brockville_scp_post_cts.tcl the script
# then puts the pin back, builds the trunk and the H-tree, and hangs the
# tool's tree below the root.
set port [$block findBTerm clk_core]
set port_pin [lindex [$port getBPins] 0]
if {![info exists ::clock_tree_built]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scp_partition"} { [$inst findITerm clk_core] disconnect }
  }

  set box [lindex [$port_pin getBoxes] 0]
  set ::htree_port_box [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$port_pin getPlacementStatus]]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  set x [ord::microns_to_dbu $root_x]
  set y [ord::microns_to_dbu $root_y]
  odb::dbBox_destroy $box
  odb::dbBox_create $port_pin [lindex $::htree_port_box 0] [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]
  utl::info FLW 957 "clk_core pin moved to the root at [format %.1f $root_x] [format %.1f $root_y] for the tool's tree"

  # Clock gates: one copy for each compact group of a gate's registers (at
  # most SCP_GATE_GROUP_SIZE within SCP_GATE_GROUP_EXTENT um), each driving
  # its group directly. One queue bank gate drove 64 registers across 1,500
  # x 1,000 um of SRAM rows, and its tree's leaf buffers stood up to 1,500 um
  # from their registers.
  source [file join [file dirname [info script]] scp_partition_gate_split.tcl]

  # Region trees. The tool puts the root of its tree at the centre of its
  # sinks' box, up among the queue rows, while more than half of the sinks
  # lie in the band: every band sink went 700 um north and back again. The
  # sinks above the table row move to nets of their own, one for the queue
  # rows and one for the strip east of them, each behind a clock buffer, so
  # the tool builds a tree for each region.
  if {[info exists ::env(TOP_CLOCK_REGION_TREES)] && $::env(TOP_CLOCK_REGION_TREES)} {
    foreach region {north east} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_cell] top_region_$region]
      $buffer setLocation [ord::microns_to_dbu [expr {$root_x + 10.0}]] [ord::microns_to_dbu $root_y]
      $buffer setPlacementStatus PLACED
      set region_net($region) [odb::dbNet_create $block clk_core_top_region_$region]
      $region_net($region) setSigType CLOCK
      set moved($region) 0
    }
    foreach iterm [[$port getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      if {[htree_um [$box yCenter]] < $table_top} continue
      set region [expr {[htree_um [$box xCenter]] > $queue_east ? "east" : "north"}]
      $iterm disconnect
      $iterm connect $region_net($region)
      incr moved($region)
    }
    foreach region {north east} {
      set buffer [$block findInst top_region_$region]
      [$buffer findITerm A] connect [$port getNet]
      [$buffer findITerm X] connect $region_net($region)
    }
    utl::info FLW 964 "clock sinks above [format %.0f $table_top] um on trees of their own: $moved(north) west and $moved(east) east of [format %.0f $queue_east] um"
  }

  # Leaf clusters of the stock size spread the queue's bank registers over
  # 300 um, with 0.36 ns of clock slew at tt against 0.15. Without a buffer
  # distance, one net of the tool's second level reached 20 leaves across
  # 1,500 x 1,550 um and took 1.5 ns. The tool clusters the clock gates and
  # SRAM clock pins as macros: left to itself, it grouped four of them across
  # up to 1,811 um, and that net had 1.29 ns of slew at ss after routing.
  # Obstruction-aware placement moved buffers whose place fell on an SRAM to
  # the channel between the queue's halves, up to 1,400 um from their loads.
  # With the region trees, clusters of eight within 100 um take a level off
  # the gates' paths. Sixteen within 200 um left one buffer of the band's
  # tree driving 23 leaves across 1,400 um.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
    -no_obstruction_aware]
  return
}

# The clock port's pin goes back to the corner
foreach box [$port_pin getBoxes] { odb::dbBox_destroy $box }
lassign $::htree_port_box layer x0 y0 x1 y1 status
odb::dbBox_create $port_pin $layer $x0 $y0 $x1 $y1
$port_pin setPlacementStatus $status
set port_box [$port getBBox]
set port_x [htree_um [$port_box xCenter]]
set port_y [htree_um [$port_box yCenter]]


# Legal sites, and what already holds them: fixed cells by row
set ::htree_taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend ::htree_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a cell on the free site nearest to x y (um), then hold it there. The
# search widens where macros cut the rows nearby.
proc htree_place {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set want_x [expr {[ord::microns_to_dbu $x] - $width / 2}]
  set want_y [expr {[ord::microns_to_dbu $y] - $height / 2}]
  set best {}
  foreach radius {30000 120000 500000} {
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      set row_y [$box yMin]
      set row_cost [expr {abs($row_y - $want_y)}]
      if {$row_cost > $radius || [$box xMax] - [$box xMin] < $width} continue
      set site [[$row getSite] getWidth]
      set taken [expr {[dict exists $::htree_taken $row_y] ? [dict get $::htree_taken $row_y] : {}}]
      set first [expr {[$box xMin] + round(double($want_x - [$box xMin]) / $site) * $site}]
      for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
          if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
          set cost [expr {$row_cost + abs($candidate - $want_x)}]
          if {$best ne {} && $cost >= [lindex $best 0]} continue
          set free 1
          foreach span $taken {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} { set best [list $cost $candidate $row_y [$row getOrient]] }
        }
      }
    }
    if {$best ne {}} break
  }
  if {$best eq {}} { utl::error FLW 952 "no free site for [$inst getName] near $x $y" }
  lassign $best cost location_x location_y orientation
  $inst setOrient $orientation
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
  dict lappend ::htree_taken $location_y [list $location_x [expr {$location_x + $width}]]
}

# A clock buffer at x y (um) on input_net, driving a new net of its own
proc htree_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  htree_place $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block clk_core_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::htree_nets $net
  return $net
}

# A wire along a path of x y points, with repeaters at equal steps so that
# no stretch exceeds segment_length. Returns the net that reaches the end.
proc htree_wire {name cell input_net points segment_length} {
  set stretches {}
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend stretches [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set count [expr {int(ceil($total / $segment_length - 1e-6))}]
  set net $input_net
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$total * $index / $count}]
    foreach stretch $stretches {
      lassign $stretch x0 y0 x1 y1 length
      if {$along <= $length} {
        set fraction [expr {$length > 0 ? $along / $length : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set along [expr {$along - $length}]
    }
    set net [htree_buffer ${name}_$index $cell $x $y $net]
  }
  return $net
}

# The roots of the tool's tree move from the port to the branch head
set clock_net [$port getNet]
set top_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend top_roots $iterm }
}
foreach iterm $top_roots { $iterm disconnect }
set ::htree_nets [list $clock_net]

# Trunk: up the west side channel and along the channel between the
# partition rows to the centre of the array, where the clock splits
set net [htree_buffer trunk_0 $tree_cell $port_x $port_y $clock_net]
set points [list $port_x $port_y $channel_x $port_y $channel_x $centre_y $centre_x $centre_y]
set split_net [htree_wire trunk $tree_cell $net $points $segment_length]

# H-tree: up and down the centre channel to each row, whose buffer drives the
# two taps beside it
set htree_net [htree_buffer htree_head $tree_cell $centre_x $centre_y $split_net]
foreach row_y $row_ys side {lower upper} {
  set net [htree_wire htree_$side $tree_cell $htree_net [list $centre_x $centre_y $centre_x $row_y] $segment_length]
  set row_net [htree_buffer htree_row_$side $tree_cell $centre_x $row_y $net]
  foreach tap $taps {
    lassign $tap name pin x y
    if {abs($y - $row_y) > 0.01} continue
    $pin connect $row_net
  }
}

# Top's branch: up the centre channel to the root in the band, whose buffer
# drives the tool's tree
set net [htree_buffer top_branch_head $tree_cell $centre_x $centre_y $split_net]
set net [htree_wire top_branch $tree_cell $net [list $centre_x $centre_y $root_x $root_y] $segment_length]
set top_net [htree_buffer top_branch_root $tree_cell $root_x $root_y $net]
set ::htree_nets [lrange $::htree_nets 0 end-1]
foreach iterm $top_roots { $iterm connect $top_net }

# The tool takes each region's buffer for one of its own sinks and hangs it
# on a leaf of the band's tree. It moves to the root net, in the channel
# above the table row, halfway to its sinks along x, and the buffers left
# without loads go.
foreach region {north east} {
  set buffer [$block findInst top_region_$region]
  if {$buffer eq "NULL"} continue
  set output_net [[$buffer findITerm X] getNet]
  set sum_x 0.0
  set count 0
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sum_x [expr {$sum_x + [htree_um [[$iterm getBBox] xCenter]]}]
    incr count
  }
  set buffer_input [$buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $top_net
  htree_place $buffer [expr {$count > 0 ? ($root_x + $sum_x / $count) / 2.0 : $root_x}] [expr {$table_top + 30.0}]
  set emptied 0
  while {$old_net ne "NULL" && $old_net ne $top_net} {
    set loads [lmap iterm [$old_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] > 0} break
    set driver ""
    foreach iterm [$old_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} break
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
    incr emptied
  }
  utl::info FLW 965 "$region region tree hung on the root, $emptied clock buffers without loads removed"
}

# The tool's latency chains go. It delays the gated and ungated branches to
# its latest sink with clkbuf_16 chains, which made the top's tree 4 ns
# deeper than its farthest SRAM pin. The leaf balance below pads only what
# is early, and ahead of the clock gates.
set chains 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_*_clk_core [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr chains
}
utl::info FLW 959 "$chains delay buffers of the tool's latency balance removed"

# The tool places its buffers where its tree puts them, SRAMs included
# (-no_obstruction_aware), and legalization took one to the free rows on the
# far side of an SRAM from all of its loads: a net of 1,000 um around the
# SRAM, 0.94 ns of slew at ss once routed, against 0.44 ns estimated. A clock
# buffer that stands on a macro, or whose loads' centre lies across a macro
# from it (beyond the macro's opposite edge, within its span on the other
# axis), moves to the macro's edge on the loads' side, 15 um out, and the
# tree is legalized before the repairs and the balance read it.
proc htree_move_across_macros {} {
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set margin [ord::microns_to_dbu 15.0]
  set moved_across 0
  foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_box [$load getBBox]
      incr sum_x [$load_box xCenter]
      incr sum_y [$load_box yCenter]
      incr count
    }
    if {$count == 0} continue
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1
      set tx ""
      # on the macro: to the point of its outline (15 um out) nearest to the
      # loads' centre, or on the loads' side if that lies on the macro too
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set tx [expr {min(max($cx, $x0 - $margin), $x1 + $margin)}]
        set ty [expr {min(max($cy, $y0 - $margin), $y1 + $margin)}]
        if {$tx > $x0 - $margin && $tx < $x1 + $margin && $ty > $y0 - $margin && $ty < $y1 + $margin} {
          set sides [list [expr {$tx - $x0}] [expr {$x1 - $tx}] [expr {$ty - $y0}] [expr {$y1 - $ty}]]
          switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
            0 { set tx [expr {$x0 - $margin}] }
            1 { set tx [expr {$x1 + $margin}] }
            2 { set ty [expr {$y0 - $margin}] }
            3 { set ty [expr {$y1 + $margin}] }
          }
        }
      } elseif {$cx > $x0 && $cx < $x1} {
        if {$y >= $y1 && $cy <= $y0} {
          set tx $cx
          set ty [expr {$y0 - $margin}]
        } elseif {$y <= $y0 && $cy >= $y1} {
          set tx $cx
          set ty [expr {$y1 + $margin}]
        }
      }
      if {$tx eq "" && $cy > $y0 && $cy < $y1} {
        if {$x >= $x1 && $cx <= $x0} {
          set tx [expr {$x0 - $margin}]
          set ty $cy
        } elseif {$x <= $x0 && $cx >= $x1} {
          set tx [expr {$x1 + $margin}]
          set ty $cy
        }
      }
      if {$tx eq ""} continue
      $inst setLocation [expr {$tx - [$box getDX] / 2}] [expr {$ty - [$box getDY] / 2}]
      incr moved_across
      break
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  utl::info FLW 962 "$moved_across clock buffers on or across a macro moved to their loads' side, tree legalized"
    estimate_parasitics -placement
}
htree_move_across_macros

# Double width and spacing on the trunk and H-tree layers
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {met4 met5} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [htree_um [expr {2 * [$layer getWidth]}]]
  lappend spacings $layer_name [htree_um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name htree_2w2s -width $widths -spacing $spacings
foreach net $::htree_nets { assign_ndr -ndr htree_2w2s -net [$net getName] }

# Long wires in the tool's tree get repeaters. Ours are shorter than the
# limit that this finds, so they stay as they are. The repair stops with
# EST-0104 unless the parasitics are estimated again after our edits.
estimate_parasitics -placement
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves whose registers see edges over 0.18 ns at ss (about 0.13 ns at tt,
# against sign-off's 0.15) are split ahead of the balance, and nets into
# clock gates slower than 0.5 ns (against the SDC's 0.75 ns). The copies
# start at their groups' centres. With the tool's tree of earlier commits,
# such copies hung loads from the queue rows to the band on the level above
# (latest sink 7.45 to 8.08 ns), and they were started beside the leaf
# buffer instead; with split clock gates and leaves near their loads, the
# centre left 1 register pin over 0.18 ns against 6 beside the buffer.
source [file join [file dirname [info script]] clock_split.tcl]
foreach pass {1 2} {
  if {[clock_split_slow_nets 0.18 8 clock_split centre 0.5] == 0} break
  estimate_parasitics -placement
}
# Two rounds: a third, in groups of eight or of one, moved the top's latest
# sink from 6.48 to 6.84 and 6.89 ns before balance, and left SRAM clock pins
# at 0.30 ns (runs/top_clock_antenna.rst).

# Registers whose clock edge is still over 0.18 ns at ss after the splits
# drive from a leaf with loads far apart (two registers 336 and 624 um from
# their buffer): a clkbuf_4 beside each, ahead of the balance, which counts
# its delay.
set leaf_fixes 0
foreach pin [all_registers -clock_pins -clock clk_core] {
  if {[get_property $pin slew_max] <= 0.18} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set fix [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] leaf_fix_[incr leaf_fixes]]
  $fix setLocation [$box xMin] [$box yMin]
  $fix setPlacementStatus PLACED
  set fix_net [odb::dbNet_create $block leaf_fix_${leaf_fixes}_net]
  $fix_net setSigType CLOCK
  $iterm disconnect
  [$fix findITerm A] connect $net
  [$fix findITerm X] connect $fix_net
  $iterm connect $fix_net
}
utl::info FLW 961 "$leaf_fixes registers over 0.18 ns of clock slew given a clock buffer of their own"
estimate_parasitics -placement

# Repeaters on clock wires longer than TOP_CLOCK_MAX_WIRE_LENGTH. With the
# limit that repair_clock_nets finds (3,160 um), one net of the tool's third
# level ran from the gap below the queue to split copies 930 um up, around
# bank 0's SRAMs, and reached 0.98 ns of slew at ss once routed, where its
# estimate had read 0.62 ns. The limit stays above our own segments (800 um
# at most), because the repair stops on a dont_touch net (RSZ-3006) rather
# than pass it by.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_MAX_WIRE_LENGTH)
estimate_parasitics -placement

# The split leaves a buffer with the group nearest its start, which can lie
# across a macro from it once the rest are gone, so the move runs again
htree_move_across_macros

# Leaf balance. The tool's tree leaves its sinks well over 1 ns apart at ss.
# Each part of the tree that is early gets delay cells at the highest point
# whose whole subtree is early by at least a cell's delay: ahead of a clock
# gate, so that the gate's clock pin stays with its registers, ahead of a
# buffer, or, for the early registers on a net that also feeds later
# branches, behind a clock buffer of their own among them. The target stays
# the latest sink before balancing, so that no branch is pushed past it.
proc htree_sink_gaps {sinks target} {
  set gaps {}
  foreach name $sinks {
    set pin [get_pins $name]
    dict set gaps [sta::sta_to_db_pin $pin] [expr {$target - [get_property $pin arrival_max_rise]}]
  }
  return $gaps
}

# Smallest gap below each load of a clock net, in ::htree_gap
proc htree_subtree_gap {net gaps} {
  set smallest 1e9
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[dict exists $gaps $load]} {
      set gap [dict get $gaps $load]
    } else {
      set gap 1e9
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set gap [htree_subtree_gap [$output getNet] $gaps]
        }
      }
    }
    set ::htree_gap($load) $gap
    set smallest [expr {min($smallest, $gap)}]
  }
  return $smallest
}

# One delay cell ahead of each highest early point below a clock net
proc htree_pad_subtree {net gaps cell threshold} {
  set early_sinks {}
  set padded 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![info exists ::htree_gap($load)]} continue
    set gap $::htree_gap($load)
    if {[dict exists $gaps $load]} {
      if {$gap >= $threshold} { lappend early_sinks $load }
      continue
    }
    set inst [$load getInst]
    if {$gap >= $threshold} {
      set box [$inst getBBox]
      set x [htree_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [htree_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      $load disconnect
      set pad_net [htree_buffer leaf_pad_[incr ::htree_leaf_pads] $cell $x $y $net]
      $load connect $pad_net
      incr padded
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr padded [htree_pad_subtree [$output getNet] $gaps $cell $threshold]
      }
    }
  }

  # Early registers beside later branches: a clock buffer of their own for
  # each cluster of them, so that no buffer drives sinks far apart (SRAM
  # clock pins on one net lie in different rows)
  set clusters {}
  foreach load $early_sinks {
    set box [$load getBBox]
    set x [htree_um [$box xCenter]]
    set y [htree_um [$box yCenter]]
    set found -1
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cluster_x cluster_y members
      if {abs($cluster_x - $x) + abs($cluster_y - $y) < $::htree_cluster_span} {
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
      set cluster_x [expr {($cluster_x * $count + $x) / ($count + 1)}]
      set cluster_y [expr {($cluster_y * $count + $y) / ($count + 1)}]
      lset clusters $found [list $cluster_x $cluster_y $members]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x y members
    foreach load $members { $load disconnect }
    set pad_net [htree_buffer leaf_pad_[incr ::htree_leaf_pads] sky130_fd_sc_hd__clkbuf_8 $x $y $net]
    foreach load $members { $load connect $pad_net }
    incr padded
  }
  return $padded
}

set top_sinks [lindex [htree_sinks] 1]
set target 0.0
set earliest 1e9
foreach name $top_sinks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set target [expr {max($target, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
utl::info FLW 958 "[llength $top_sinks] top sinks from [format %.3f $earliest] to [format %.3f $target] ns before balancing"

set ::htree_leaf_pads 0
set ::htree_cluster_span 80.0
foreach {cell threshold passes} {sky130_fd_sc_hd__clkdlybuf4s50_2 1.15 4 sky130_fd_sc_hd__clkbuf_8 0.12 12} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gaps [htree_sink_gaps $top_sinks $target]
    array unset ::htree_gap
    htree_subtree_gap $top_net $gaps
    if {[htree_pad_subtree $top_net $gaps $cell $threshold] == 0} break
    estimate_parasitics -placement
  }
}
set leaf_pads $::htree_leaf_pads
utl::info FLW 956 "leaf groups balanced with $leaf_pads cells"

# Latency match: delay cells, then clock buffers, at the head of whichever
# branch is early, until the centre of the top's arrivals meets tap plus
# partition latency
set pads 0
set top_head [[$block findInst top_branch_head] findITerm A]
set htree_head [[$block findInst htree_head] findITerm A]
foreach cell {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4} {
  while {1} {
    set gap [htree_branch_gap]
    set head [expr {$gap > 0 ? $top_head : $htree_head}]
    set feed_net [$head getNet]
    incr pads
    $head disconnect
    set pad_net [htree_buffer branch_pad_$pads $cell $centre_x $centre_y $feed_net]
    $head connect $pad_net
    estimate_parasitics -placement
    if {abs([htree_branch_gap]) < abs($gap)} continue

    # undo the step that overshot
    set pad [$block findInst branch_pad_$pads]
    $head disconnect
    $head connect $feed_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    set ::htree_nets [lrange $::htree_nets 0 end-1]
    incr pads -1
    estimate_parasitics -placement
    break
  }
}
utl::info FLW 955 "top branch padded with $pads cells, gap [format %.3f [htree_branch_gap]] ns"

set_dont_touch [get_nets [lmap net $::htree_nets { $net getName }]]
htree_write_report $::env(REPORTS_DIR)/htree.rpt

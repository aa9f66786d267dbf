# Clock gates split by location before a clock tree

source [file join [file dirname [info script]] .. place padding.tcl]

# Synthesis gives one clock gate per enable, however far its registers lie
# apart, and the tree builder then times each gate's subtree on its own. We
# give every wide gate one copy for each group of nearby registers instead, so
# that the tree reaches the gates' clock pins and each subtree stays short.
# A copy takes the same CLK, GATE and SCE nets as the original, so the logic
# and the scan chains are as before.

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Manhattan extent of a set of points: the half perimeter of their box
proc extent {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# k-means on the sinks' locations, seeded with the sinks farthest apart so
# that the result does not depend on the order of the sinks
proc cluster_points {points count} {
  set centres [list [centroid $points]]
  while {[llength $centres] <= $count} {
    set far_point ""
    set far_distance -1.0
    foreach point $points {
      set nearest 1e30
      foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far_point $point
      }
    }
    lappend centres $far_point
  }
  set centres [lrange $centres 1 end]

  for {set pass 0} {$pass < 30} {incr pass} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance 1e30
      set centre_index 0
      foreach centre $centres {
        set dx [expr {[lindex $point 0] - [lindex $centre 0]}]
        set dy [expr {[lindex $point 1] - [lindex $centre 1]}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $centre_index
        }
        incr centre_index
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved {}
    foreach group $members centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
      } else {
        lappend moved [centroid [lmap index $group { lindex $points $index }]]
      }
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  lmap group $members { if {[llength $group] == 0} continue; set group }
}

# Place an instance with its centre at a point; detailed placement legalizes it
proc place_at {inst point} {
  set master [$inst getMaster]
  set x [expr {int([ord::microns_to_dbu [lindex $point 0]]) - [$master getWidth] / 2}]
  set y [expr {int([ord::microns_to_dbu [lindex $point 1]]) - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set group_size 8
if {[info exists ::env(SCP_GATE_GROUP_SIZE)]} { set group_size $::env(SCP_GATE_GROUP_SIZE) }
set group_extent 100.0
if {[info exists ::env(SCP_GATE_GROUP_EXTENT)]} { set group_extent $::env(SCP_GATE_GROUP_EXTENT) }
set far_off 30.0
if {[info exists ::env(SCP_GATE_MOVE_DISTANCE)]} { set far_off $::env(SCP_GATE_MOVE_DISTANCE) }
set direct_sinks $group_size
if {[info exists ::env(SCP_GATE_DIRECT_SINKS)]} { set direct_sinks $::env(SCP_GATE_DIRECT_SINKS) }
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Gates and their sinks
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split_count 0
set copy_count 0
set moved_count 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gclk getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $sinks] == 0} continue
  set points [lmap iterm $sinks { sink_location $iterm }]

  # A gate whose sinks are few and close together is only moved to them
  if {[extent $points] <= $group_extent && [llength $sinks] <= $group_size} {
    set target [centroid $points]
    set here [sink_location [$gate findITerm CLK]]
    if {abs([lindex $here 0] - [lindex $target 0]) + abs([lindex $here 1] - [lindex $target 1]) > $far_off} {
      place_at $gate $target
      incr moved_count
    }
    continue
  }

  # Group the sinks, with more groups until each is small and compact
  set count [expr {max(2, int(ceil([llength $sinks] / double($group_size))))}]
  while {1} {
    set groups [cluster_points $points $count]
    set widest 0.0
    set largest 0
    foreach group $groups {
      set widest [expr {max($widest, [extent [lmap index $group { lindex $points $index }]])}]
      set largest [expr {max($largest, [llength $group])}]
    }
    if {($widest <= $group_extent && $largest <= $group_size) || $count >= [llength $sinks]} break
    incr count
  }

  # The original drives the first group, one copy each of the others
  set clock_net [[$gate findITerm CLK] getNet]
  set gate_net [[$gate findITerm GATE] getNet]
  set scan_net [[$gate findITerm SCE] getNet]
  place_at $gate [centroid [lmap index [lindex $groups 0] { lindex $points $index }]]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$number"]
    set copy_net [odb::dbNet_create $block "[$gclk getName]_split$number"]
    $copy_net setSigType [$gclk getSigType]
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm GATE] connect $gate_net
    [$copy findITerm SCE] connect $scan_net
    [$copy findITerm GCLK] connect $copy_net
    foreach index $group {
      set sink [lindex $sinks $index]
      $sink disconnect
      $sink connect $copy_net
    }
    place_at $copy [centroid [lmap index $group { lindex $points $index }]]
    incr copy_count
  }
  incr split_count
  utl::info FLW 971 [format "%s: %d sinks over %.0f um in %d groups" [$gate getName] [llength $sinks] [extent $points] [llength $groups]]
}
utl::info FLW 972 "clock gates: $split_count split into $copy_count more, $moved_count moved to their sinks"

# A gate with few sinks drives them without a tree of its own, because the
# tree builder puts two levels of clkbuf_16 (about 0.5 ns at ss) under every
# gated net however small. The tree builder does not find a skipped net whose
# name holds brackets, so such nets are renamed with underscores.
set skipped {}
foreach gate [lmap inst [$block getInsts] { if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue; set inst }] {
  set gclk [[$gate findITerm GCLK] getNet]
  if {[llength [$gclk getITerms]] - 1 > $direct_sinks} continue
  $gate swapMaster $strong_gate
  set plain_name [string map {[ _ ] _ \\ {}} [$gclk getName]]
  if {$plain_name ne [$gclk getName]} {
    $gclk rename $plain_name
  }
  lappend skipped $plain_name
}
if {[llength $skipped] > 0} {
  set_cts_config -skip_nets $skipped
}
utl::info FLW 973 "clock gates driving their sinks directly: [llength $skipped]"

# Legalize the moved gates and the copies before the tree is built
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

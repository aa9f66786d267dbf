# Buffers beside the macros' far signal pins.
#
# The partitions' abstract and the SRAMs' LEF give each input pin a gate area
# of 0.06 um2 (flow/views/runtime_views.py), so any wire of a few hundred um
# into such a pin breaks the antenna ratio however many diodes stand beside
# it: after detailed routing, single runs of 500 to 950 um into partition and
# SRAM inputs were 1.3 to 3.3 times over the limit with 11 to 22 diodes. A
# buffer beside the pin takes the long wire on its own input, where diodes
# can protect it, and leaves a stub of a few um into the macro. Outputs get
# one too: a partition's event output drove 1,100 um of wire to the event
# counters with 0.78 to 0.84 ns of slew at ss, over the SDC's 0.75 ns.
#
# A pin is buffered when its net's driver (for an input) or its farthest load
# (for an output) lies more than `distance` um away, by Manhattan distance
# between pin centres. Clock nets and supply pins are left alone. The buffer
# starts just outside the macro's edge nearest to the pin; the detailed
# placement that follows legalizes it.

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

proc macro_pin_buffers {distance cell min_slack} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { utl::error FLW 980 "no cell $cell for the macro pin buffers" }
  set limit [ord::microns_to_dbu $distance]
  set offset [ord::microns_to_dbu 12.0]
  set count_in 0
  set count_out 0
  set critical 0
  set index 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin_box [$iterm getBBox]
      set px [$pin_box xCenter]
      set py [$pin_box yCenter]

      # Farthest other pin on the net
      set far 0
      set others {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lappend others $other
        set other_box [$other getBBox]
        set far [expr {max($far, abs([$other_box xCenter] - $px) + abs([$other_box yCenter] - $py))}]
      }
      foreach bterm [$net getBTerms] {
        set bterm_box [$bterm getBBox]
        set far [expr {max($far, abs([$bterm_box xCenter] - $px) + abs([$bterm_box yCenter] - $py))}]
      }
      if {$far <= $limit} continue

      # a pin on a path with less than min_slack ns of setup slack keeps its
      # wire: a buffer beside a table SRAM's address pin cost that path
      # 0.45 ns and sign-off read -0.186 ns
      set slack [get_property [iterm_sta_pin $iterm] slack_max]
      if {$slack eq "" || $slack < $min_slack} {
        incr critical
        continue
      }

      # Just outside the nearest edge of the macro
      set to_west [expr {$px - [$box xMin]}]
      set to_east [expr {[$box xMax] - $px}]
      set to_south [expr {$py - [$box yMin]}]
      set to_north [expr {[$box yMax] - $py}]
      set nearest [expr {min($to_west, $to_east, $to_south, $to_north)}]
      set x $px
      set y $py
      if {$nearest == $to_west} {
        set x [expr {[$box xMin] - $offset - [$master getWidth]}]
      } elseif {$nearest == $to_east} {
        set x [expr {[$box xMax] + $offset}]
      } elseif {$nearest == $to_south} {
        set y [expr {[$box yMin] - $offset - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }

      set name macro_pin_buffer_[incr index]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set stub [odb::dbNet_create $block ${name}_net]
      $stub setSigType SIGNAL
      if {[$iterm isInputSignal]} {
        # the net keeps its driver and other loads, the buffer drives the pin
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        $iterm connect $stub
        incr count_in
      } else {
        # the pin drives the buffer, the buffer drives the net's loads
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm X] connect $net
        incr count_out
      }
    }
  }
  utl::info FLW 981 "macro pin buffers ($cell, pins over $distance um from their net's far end): $count_in inputs, $count_out outputs; $critical pins with under $min_slack ns of setup slack left alone"
  return [expr {$count_in + $count_out}]
}

# Buffers beside small gates at the far end of long wires.
#
# After detailed routing, single runs of 870 to 1,000 um in the band into
# or2 inputs (gate area 0.126 um2), the event nets from the far partitions to
# the event counters, stayed 1.5 to 3 times over the antenna ratio with 12 to
# 22 diodes, to which the router's repair adds none (GRT-0243). A buffer
# beside such a gate takes the long wire on its own input (buf_8: 0.7425 um2)
# and leaves a stub into the gate. A load is buffered when its driver stands
# more than `distance` um away, its pin's gate area in the kit's LEF is
# under `max_gate_area` um2. With `min_slack` ns of setup slack or more the
# buffer stands beside the gate: such buffers on every path took the top's
# worst slack at global route from 0.00 to -0.12 ns. Below it the buffer
# stands halfway along: two 945 um runs into or2 inputs on the table-address
# path stayed over the ratio with 34 and 44 diodes when left alone, and were
# clean with the repeater halfway. Clock nets are left alone.
#
# Macro pins that macro_pin_buffers left on their long wire, because their
# path was critical, get repeaters too, from `macro_distance` um: an 836 um
# run into a table SRAM's address pin broke the ratio on met5 (20,147 against
# 13,589) with 55 diodes beside the pin, and a 634 um run into the next
# address pin broke it on met3 (13,792 against 7,990), about 22 per um of
# met3, so that runs over some 350 um are at risk. The last repeater stands
# within that distance of the pin, on a path that keeps off the macros and
# ends outside the pin's own edge. A single repeater
# aimed halfway left 47 macro pins 350 to 495 um from it: its point fell on
# the pin's macro and was legalized beside the far edge, so the whole macro
# lay between it and the pin. Over a table SRAM that was 494 um of met5
# into addr0[2], with 62 diodes and 0.796 ns of slew at sign-off.

proc kit_gate_areas {lef} {
  set areas [dict create]
  set channel [open $lef]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $macro/$pin [expr {[dict exists $areas $macro/$pin] ? max($area, [dict get $areas $macro/$pin]) : $area}]
    }
  }
  close $channel
  return $areas
}

# Macro outlines, widened by `margin` dbu
proc far_load_macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc far_load_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}

# Just outside the outline's edge nearest to x y
proc far_load_outside {x y box} {
  lassign $box x0 y0 x1 y1
  set sides [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
  switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
    0 { return [list $x0 $y] }
    1 { return [list $x1 $y] }
    2 { return [list $x $y0] }
    3 { return [list $x $y1] }
  }
}

# Point at `along` dbu on a path of x y corners
proc far_load_at {path along} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $length} {
      set fraction [expr {$length > 0 ? double($along) / $length : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set along [expr {$along - $length}]
  }
  return [lrange $path end-1 end]
}

proc far_load_length {path} {
  set total 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# Path from the driver to the load's end point in straight legs: either L,
# or an L to a corner of the load's own macro and on along its edge. The
# path with the least length over macros wins, then the shortest. Table
# SRAM address pins face away from the logic, and a repeater aimed at a
# point on the SRAM was legalized beside its far edge, 480 um from the pin.
proc far_load_path {dx dy ex ey own boxes} {
  set paths [list [list $dx $dy $ex $dy $ex $ey] [list $dx $dy $dx $ey $ex $ey]]
  if {$own ne ""} {
    lassign $own x0 y0 x1 y1
    foreach {cx cy} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1] {
      lappend paths [list $dx $dy $cx $dy $cx $cy $ex $ey] [list $dx $dy $dx $cy $cx $cy $ex $ey]
    }
  }
  set sample [ord::microns_to_dbu 10.0]
  set best {}
  foreach path $paths {
    set total [far_load_length $path]
    set blocked 0
    for {set along $sample} {$along < $total} {incr along $sample} {
      if {[far_load_blocked {*}[far_load_at $path $along] $boxes] ne ""} { incr blocked }
    }
    if {$best eq {} || $blocked < [lindex $best 0] || ($blocked == [lindex $best 0] && $total < [lindex $best 1])} {
      set best [list $blocked $total $path]
    }
  }
  return [lindex $best 2]
}

# Repeater points from the load end back to the driver, in um, along the
# path: halfway if that leaves both parts within `step` dbu, else the first
# at `step` from the load and the rest at equal steps of at most `long_step`.
# Equal parts of at most 350 um put a second repeater on the hit inputs' runs
# of 800 um, which cost them 0.19 ns (-0.039 ns at global route). A point
# that still falls on a macro moves just outside it.
proc far_load_points {path step long_step widened} {
  set total [far_load_length $path]
  set alongs {}
  if {$total <= 2 * $step} {
    lappend alongs [expr {$total / 2.0}]
  } else {
    set rest [expr {$total - $step}]
    lappend alongs $rest
    set parts [expr {int(ceil(double($rest) / $long_step))}]
    for {set part [expr {$parts - 1}]} {$part > 0} {incr part -1} {
      lappend alongs [expr {double($rest) * $part / $parts}]
    }
  }
  set points {}
  foreach along $alongs {
    lassign [far_load_at $path $along] x y
    set box [far_load_blocked $x $y $widened]
    if {$box ne ""} { lassign [far_load_outside $x $y $box] x y }
    lappend points [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  }
  return $points
}

proc far_load_buffers {distance max_gate_area cell lef min_slack macro_distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { utl::error FLW 982 "no cell $cell for the far load buffers" }
  set areas [kit_gate_areas $lef]
  if {[dict size $areas] == 0} { utl::error FLW 982 "no ANTENNAGATEAREA in $lef" }
  set limit [ord::microns_to_dbu $distance]
  set macro_limit [ord::microns_to_dbu $macro_distance]
  set boxes [far_load_macro_boxes 0]
  set widened [far_load_macro_boxes [ord::microns_to_dbu 15.0]]
  set count 0
  set critical 0
  set macro_pins 0
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_box [$driver getBBox]
    foreach iterm $loads {
      set load_master [[$iterm getInst] getMaster]
      set macro_pin [$load_master isBlock]
      if {!$macro_pin} {
        set key [$load_master getName]/[[$iterm getMTerm] getName]
        if {![dict exists $areas $key] || [dict get $areas $key] >= $max_gate_area} continue
      }
      set box [$iterm getBBox]
      set length [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]
      if {$length <= ($macro_pin ? $macro_limit : $limit)} continue
      set pin [iterm_sta_pin $iterm]
      set slack [get_property $pin slack_max]
      # A gate on a critical path gets its repeaters along the wire instead,
      # which shortens the wire into the gate without adding the whole wire's
      # delay behind a small buffer
      if {$macro_pin || $slack eq "" || $slack < $min_slack} {
        incr critical
        incr macro_pins $macro_pin
        # The wire reaches a macro pin from outside the macro's nearest edge
        set ex [$box xCenter]
        set ey [$box yCenter]
        set own ""
        if {$macro_pin} {
          set own [far_load_blocked $ex $ey $widened]
          lassign [far_load_outside $ex $ey $own] ex ey
        }
        # 25 um are kept for legalization, which moved one such repeater 6 um
        # past the distance
        set stub [expr {abs([$box xCenter] - $ex) + abs([$box yCenter] - $ey)}]
        if {$macro_pin} { incr stub [ord::microns_to_dbu 25.0] }
        set step [expr {max(($macro_pin ? $macro_limit : $limit) - $stub, $macro_limit / 4)}]
        set path [far_load_path [$driver_box xCenter] [$driver_box yCenter] $ex $ey $own $boxes]
        set points [far_load_points $path $step $limit $widened]
      } else {
        set points [list [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
      }
      lappend targets [list $net $pin $points]
    }
  }

  # insert_buffer, so that the timer's parasitics follow the edit. Repeaters
  # go in from the load back to the driver, each one driving the last.
  foreach target $targets {
    lassign $target net pin points
    foreach point $points {
      set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pin \
        -buffer_cell $cell -location $point -buffer_name far_load_buffer_[incr count] -net_name far_load_net_$count]
      set pin [get_pins [get_full_name $buffer]/A]
    }
  }
  utl::info FLW 983 "far load buffers ($cell): $count buffers for gates under $max_gate_area um2 over $distance um or macro pins over $macro_distance um from their driver, $critical of them along the wire ($macro_pins macro pins, the rest with under $min_slack ns of setup slack)"
  return $count
}

# Macro input pins whose driver still stands over `distance` um away
proc far_macro_pin_report {distance} {
  set limit [ord::microns_to_dbu $distance]
  set count 0
  set worst 0
  set worst_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver_box [$other getBBox]
        set length [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]
        if {$length > $limit} { incr count }
        if {$length > $worst} {
          set worst $length
          set worst_pin [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  utl::info FLW 984 "macro input pins over $distance um from their driver: $count; farthest [format %.1f [ord::dbu_to_microns $worst]] um at $worst_pin"
  return $count
}

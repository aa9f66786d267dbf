# Slow leaves of a clock tree: a net whose registers see edges slower than the
# limit is split between its buffer and copies of it, each driving a group of
# the net's loads, so no level is added. The groups are cut along the longer
# side of the loads' spread. The detailed placement after the tree legalizes
# the copies. A copy starts at its group's centre, or with origin "driver"
# beside the buffer that it copies, so that the net above it grows no longer.
# With gate_limit, a net that feeds a clock gate's clock pin slower than that
# limit is split too.

proc clock_split_slow_nets {limit group_size prefix {origin centre} {gate_limit ""}} {
  if {![info exists ::clock_split_count]} { set ::clock_split_count 0 }
  set block [ord::get_db_block]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set slow [$net getName] $net }
  }
  # Clock gates' clock pins, against a limit of their own
  if {$gate_limit ne ""} {
    foreach inst [$block getInsts] {
      if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/CLK]
      if {$pin eq ""} continue
      if {[get_property $pin slew_max] > $gate_limit} { dict set slow [$net getName] $net }
    }
  }

  set split 0
  set skipped 0
  foreach net [dict values $slow] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list [$box xCenter] [$box yCenter] $iterm]
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      incr skipped
      continue
    }
    set count [expr {max(2, int(ceil([llength $loads] / double($group_size))))}]

    # cut along the longer side
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]

    set inst [$driver getInst]
    set master [$inst getMaster]
    set input_net [[$inst findITerm A] getNet]
    set per_group [expr {int(ceil([llength $loads] / double($count)))}]
    for {set group 1} {$group < $count} {incr group} {
      set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      if {[llength $members] == 0} break
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set name ${prefix}_[incr ::clock_split_count]
      set copy [odb::dbInst_create $block $master $name]
      if {$origin eq "driver"} {
        $copy setLocation {*}[$inst getLocation]
      } else {
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      }
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    incr split
  }
  utl::info FLW 975 "$split slow clock nets split, $skipped without a clock buffer to copy"
  return $split
}

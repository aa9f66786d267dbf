# Buffer trees for the nets of very high fanout (scan_en, the core reset),
# built before the flow's repair_design. Left to that repair, scan_en's 5,117
# loads got one chain of 34 buffers across the partition, 13 ns long, which
# setup repair after the tree could not undo. Each level here groups at most
# SCP_FANOUT_TREE_GROUP loads by halving along the longer side of their
# spread, and puts one buffer at each group's centre. The repair then sizes
# the buffers, and detailed placement legalizes them.

set block [ord::get_db_block]
set minimum_loads $::env(SCP_FANOUT_TREE_MIN_LOADS)
set group_size $::env(SCP_FANOUT_TREE_GROUP)
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

proc fanout_tree_split {loads group_size} {
  if {[llength $loads] <= $group_size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [fanout_tree_split [lrange $loads 0 $half-1] $group_size] \
    [fanout_tree_split [lrange $loads $half end] $group_size]]
}

# Nets to buffer: signal nets with more loads than the limit
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN} || [$net isSpecial]} continue
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  if {$count > $minimum_loads} { lappend wide_nets $net }
}

set buffers 0
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list [$box xCenter] [$box yCenter] $iterm]
  }
  set net_name [$net getName]
  set levels 0
  while {[llength $loads] > $group_size} {
    set next_loads {}
    foreach group [fanout_tree_split $loads $group_size] {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name fanout_tree_[incr buffers]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $group_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      set input [$buffer findITerm A]
      $input connect $net
      lappend next_loads [list $x $y $input]
    }
    set loads $next_loads
    incr levels
  }
  utl::info FLW 980 "$net_name: buffer tree of $levels levels, [llength $loads] loads on the net itself"
}
global_connect
utl::info FLW 981 "[llength $wide_nets] nets over $minimum_loads loads, $buffers tree buffers"

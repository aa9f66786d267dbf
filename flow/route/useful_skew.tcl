# Useful skew on a level whose clock tree is built. A register that misses
# setup at a data pin (D, or DE of an enable flop) while the paths that it
# launches have room gets a later clock edge: a delay cell of its own on its
# leaf net, the smallest that meets the margin, or else the largest that
# keeps the launched paths at the margin, the delay within the limit and the
# edge no later than the latest register's before the step, so the level's
# insertion delay stays as it was. Registers whose D or Q lies next to a
# port stay as the tree made them, because the port budgets count from the
# tree's mean arrival.

# Worst slack of the paths that a register launches
proc skew_launched_room {register} {
  set room 1e9
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "INF"} { set room [expr {min($room, $slack)}] }
  }
  return $room
}

# A port on the net, or behind a few buffers and inverters of it
proc skew_next_to_port {net depth} {
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|dlymetal)} [$master getName]]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
      if {[skew_next_to_port [$other getNet] [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

# Take the delay cell off a register's clock pin again
proc skew_remove {clock_iterm leaf_net register_name} {
  set delay_net [$clock_iterm getNet]
  set delay_cell ""
  foreach iterm [$delay_net getITerms] {
    if {[$iterm isOutputSignal]} { set delay_cell [$iterm getInst] }
  }
  if {$delay_net eq $leaf_net || $delay_cell eq ""} { utl::error FLW 996 "no delay cell on the clock pin of $register_name" }
  $clock_iterm disconnect
  [$delay_cell findITerm A] disconnect
  odb::dbInst_destroy $delay_cell
  odb::dbNet_destroy $delay_net
  $clock_iterm connect $leaf_net
}

proc useful_skew {margin limit} {
  if {![info exists ::skew_cell_count]} { set ::skew_cell_count 0 }
  set block [ord::get_db_block]
  set cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1}

  set latest 0.0
  foreach clock_pin [all_registers -clock_pins -clock clk_core] {
    set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
  }

  # registers by their worst data pin
  set worst [dict create]
  foreach data_pin [all_registers -data_pins -clock clk_core] {
    set iterm [sta::sta_to_db_pin $data_pin]
    if {[[$iterm getMTerm] getName] ni {D DE}} continue
    set slack [get_property $data_pin slack_max]
    if {$slack eq "INF" || $slack >= $margin} continue
    set inst [$iterm getInst]
    if {[dict exists $worst $inst] && [lindex [dict get $worst $inst] 0] <= $slack} continue
    dict set worst $inst [list $slack $data_pin]
  }
  set candidates {}
  dict for {inst entry} $worst { lappend candidates [concat $entry [list $inst]] }

  set skewed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate slack data_pin inst
    set register [get_cells -of_objects $data_pin]
    set register_name [get_full_name $register]
    set slack [get_property $data_pin slack_max]
    if {$slack >= $margin || [skew_launched_room $register] < $margin} continue
    if {[skew_next_to_port [[$inst findITerm D] getNet] 4] || [skew_next_to_port [[$inst findITerm Q] getNet] 4]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $clock_pin] != 1} { utl::error FLW 996 "no single timer pin for [$inst getName]/CLK" }
    set leaf_net [$clock_iterm getNet]
    set box [$clock_iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]

    # the cells in turn until the margin is met, back to the last one that
    # kept the limits
    set kept ""
    foreach cell [concat $cells [list ""]] {
      if {$kept ne ""} { skew_remove $clock_iterm $leaf_net $register_name }
      if {$cell eq ""} break
      set name skew_[incr ::skew_cell_count]
      insert_buffer -net [get_nets [$leaf_net getName]] -load_pins $clock_pin -buffer_cell $cell -location $location \
        -buffer_name $name -net_name ${name}_net
      set new_slack [get_property $data_pin slack_max]
      set new_room [skew_launched_room $register]
      set arrival [get_property $clock_pin arrival_max_rise]
      set delay [expr {$new_slack - $slack}]
      if {$new_room < $margin || $delay > $limit || $arrival > $latest} {
        skew_remove $clock_iterm $leaf_net $register_name
        break
      }
      set kept [list $cell $delay $arrival $new_slack $new_room]
      if {$new_slack >= $margin} break
    }
    if {$kept eq ""} continue
    if {[$clock_iterm getNet] eq $leaf_net} {
      set name skew_[incr ::skew_cell_count]
      insert_buffer -net [get_nets [$leaf_net getName]] -load_pins $clock_pin -buffer_cell [lindex $kept 0] -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    incr skewed
    lassign $kept cell delay arrival new_slack new_room
    utl::info FLW 994 [format "%s clocked %.3f ns later by %s (at %.3f ns), setup %.3f to %.3f ns, launched paths %.3f ns" \
      $register_name $delay $cell $arrival $slack $new_slack $new_room]
  }
  utl::info FLW 995 "$skewed registers given a later clock edge"
  return $skewed
}

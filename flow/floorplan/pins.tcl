# Pin placement helpers shared by both levels

# Names of the ports that match the patterns, bits in numeric order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] { lappend matched [get_full_name $port] }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places the named ports one after another along a die edge, from a start
# coordinate and at a fixed pitch (a negative pitch runs the other way).
# Returns the coordinate after the last pin.
proc place_along {names edge start pitch} {
  global placed_pins
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set position $start
  foreach name $names {
    switch $edge {
      south { set layer met2; set location [list $position 0]; set size {0.28 1.4} }
      north { set layer met2; set location [list $position $height]; set size {0.28 1.4} }
      east  { set layer met3; set location [list $width $position]; set size {1.4 0.3} }
      west  { set layer met3; set location [list 0 $position]; set size {1.4 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed_pins $name
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Every port must have its place in the plan
proc check_all_pins_placed {} {
  global placed_pins
  set missing {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_pins} { lappend missing [get_full_name $port] }
  }
  if {[llength $missing]} {
    utl::error FLW 901 "ports without a place in the pin plan: $missing"
  }
}

# Top pins, placed after the macros so that each group follows the block it serves

source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set ::placed_pins {}
set vertical_pitch 2.76
set horizontal_pitch 2.04

proc um {value} { return [ord::dbu_to_microns $value] }

# The partition pin that a top port drives, by connectivity
proc partition_pin {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "scp_partition"} { return $iterm }
  }
  utl::error FLW 940 "$port_name reaches no partition"
}

proc partition_instance {module} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "scp_partition" && [regexp "${module}\$" [$inst getName]]} { return $inst }
  }
  utl::error FLW 941 "no partition for module $module"
}

# Hits of one module, in the order of the partition's own hit pins
proc module_hits {module} {
  set pins {}
  foreach name [port_names {hit_a_* hit_b_*}] {
    set iterm [partition_pin $name]
    if {[$iterm getInst] ne [partition_instance $module]} continue
    lappend pins [list $name [um [[$iterm getBBox] xCenter]]]
  }
  return $pins
}

set die_width [um [[$block getDieArea] dx]]

# Lower partitions (modules 0 and 3): straight below their hit pins
foreach module {0 3} {
  foreach entry [module_hits $module] {
    lassign $entry name x
    place_along [list $name] south $x 0
  }
}

# Upper partitions (modules 1 and 2): under the west and east side channels,
# in the order of their pins counted from the outer end
set names {}
foreach entry [lsort -real -index 1 [module_hits 1]] { lappend names [lindex $entry 0] }
place_along $names south 20.0 $vertical_pitch
set names {}
foreach entry [lsort -real -decreasing -index 1 [module_hits 2]] { lappend names [lindex $entry 0] }
place_along $names south [expr {$die_width - 20.0}] [expr {-$vertical_pitch}]

# West: the core clock at the southwest corner, scan along the channel between
# the partition rows, resets, fabric clock and AHB-Lite at the west end of the band
set lower_top [um [[[partition_instance 0] getBBox] yMax]]
set upper_top [um [[[partition_instance 1] getBBox] yMax]]
place_along clk_core west 20.0 0
place_along [port_names {scan_in* scan_out* scan_en test_mode}] west [expr {$lower_top + 10.0}] $horizontal_pitch
set position [place_along [port_names {rst_core_n rst_fabric_n clk_fabric}] west [expr {$upper_top + 20.0}] $horizontal_pitch]
place_along [port_names {ahb_*}] west [expr {$position + 4.0}] $horizontal_pitch

# East: readout beside the point queue
set queue_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend queue_bottom [um [[$inst getBBox] yMin]]
  }
}
place_along [port_names {rd_valid rd_ready rd_data*}] east [expr {[tcl::mathfunc::min {*}$queue_bottom] + 10.0}] 4.08

check_all_pins_placed

# Scan flops

# Every flop (df*, edf*) becomes its scan twin (sdf*, sedf*) of the same drive.
# OpenROAD's scan_replace picks the larger twins with a QN output (sdfrbp for
# dfrtp) whatever dont_use says, and swapMaster refuses a master with more
# pins, so each flop is rebuilt here under its own name and connections.

set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> flop]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set replacement [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 911 "$swapped flops replaced by scan flops"

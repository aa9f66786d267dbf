# Top floorplan: macros and channel blockages

source [file join [file dirname [info script]] scan_replace.tcl]

set block [ord::get_db_block]
set side $::env(TOP_SIDE_CHANNEL)
set channel $::env(TOP_PARTITION_CHANNEL)
set south $::env(TOP_SOUTH_MARGIN)
set band $::env(TOP_BAND)
set gap $::env(TOP_SRAM_GAP)
set halo $::env(TOP_MACRO_HALO)

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }
proc snap {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]

# The die comes from top_outline.py, which follows the same plan, and the
# keep-outs around the macros are cut from the rows by top_tapcell.tcl.

# Partition array: module m at its corner, the east column mirrored so that
# every copy's inner edge faces the centre channel and the ring runs clockwise
set slots {0 {0 0 R0} 1 {0 1 R0} 2 {1 1 MY} 3 {1 0 MY}}
lassign [master_size scp_partition] partition_width partition_height
set partitions [instances_of scp_partition]
if {[llength $partitions] != 4} { utl::error FLW 930 "expected four partitions, found $partitions" }
foreach name $partitions {
  regexp {(\d+)$} $name -> module
  lassign [dict get $slots $module] column row orientation
  set x [snap [expr {$side + $column * ($partition_width + $channel)}] 0.46]
  set y [snap [expr {$south + $row * ($partition_height + $channel)}] 2.72]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set array_top [expr {$south + 2 * $partition_height + $channel}]

# SRAM rows. Each top edge sits 0.8 um above a multiple of 6.9 um, which
# routed where other offsets overflowed the global-route cells.
proc row_base {floor height} {
  return [expr {[snap [expr {$floor + $height - 0.8}] 6.9] + 0.8 - $height}]
}
proc place_row {names width height floor left right gap} {
  set y [row_base $floor $height]
  set x [snap $left 0.46]
  foreach name $names {
    # exact: the SRAM pins are off the track grid anyway, and snapping would
    # move the top edge off the global-route grid
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set x [snap [expr {$x + $width + $gap}] 0.46]
  }
  if {$x - $gap > $right} { utl::error FLW 931 "SRAM row $names does not fit the core" }
  return [expr {$y + $height}]
}

lassign [master_size sky130_sram_1kbyte_1rw1r_32x256_8] table_width table_height
lassign [master_size sky130_sram_2kbyte_1rw1r_32x512_8] queue_width queue_height
set tables [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set queues [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $tables] != 3 || [llength $queues] != 4} {
  utl::error FLW 932 "expected three tables and four queue SRAMs, found $tables $queues"
}

# Row N3: the tables, port 0 facing the band, with gaps wide enough for the
# band's logic and the wires up to the queue. Rows N2 and N1: queue banks 0
# and 1. Each row starts clear of the core's west edge, where the SRAMs'
# port-0 control pins face. The queue rows start further in, because every
# wire from the band to row N1 runs up the west strip, the gap between the
# banks' SRAMs or past the rows' east end: with 30 um and 60 um there, the
# west end of row N2 overflowed 303 gcell edges.
set row_left [expr {$core_left + $::env(TOP_SRAM_WEST)}]
set queue_left [expr {$core_left + $::env(TOP_QUEUE_WEST)}]
set queue_gap $::env(TOP_QUEUE_GAP)
set top [place_row $tables $table_width $table_height [expr {$array_top + $band}] $row_left $core_right $::env(TOP_TABLE_GAP)]
set top [place_row [lrange $queues 0 1] $queue_width $queue_height [expr {$top + $gap}] $queue_left $core_right $queue_gap]
set top [place_row [lrange $queues 2 3] $queue_width $queue_height [expr {$top + $gap}] $queue_left $core_right $queue_gap]
if {$top + $gap > $die_height + 0.01} { utl::error FLW 933 "SRAM rows end at $top, beyond the die" }

# Soft blockages keep the top's own logic out of the partition channels and
# the gaps between SRAMs. Repair buffers may still be legalized there.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}
set west_edge [expr {$side + $partition_width}]
set east_edge [expr {$side + $partition_width + $channel}]
soft_blockage [expr {$west_edge + $halo}] $south [expr {$east_edge - $halo}] $array_top
soft_blockage $core_left [expr {$south + $partition_height + $halo}] $core_right [expr {$south + $partition_height + $channel - $halo}]
soft_blockage $core_left $south [expr {$side - $halo}] $array_top
soft_blockage [expr {$east_edge + $partition_width + $halo}] $south $core_right $array_top
set srams {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} { lappend srams [$inst getBBox] }
}
foreach box $srams {
  # narrow gap to the east neighbour in the row; a wide one takes logic
  foreach other $srams {
    if {[$other yMin] != [$box yMin] || [$other xMin] <= [$box xMin]} continue
    set width [expr {[um [$other xMin]] - [um [$box xMax]]}]
    if {$width > 0 && $width < 150} {
      soft_blockage [expr {[um [$box xMax]] + $halo}] [um [$box yMin]] [expr {[um [$other xMin]] - $halo}] [um [$box yMax]]
    }
  }

  # channel above the row
  soft_blockage [um [$box xMin]] [expr {[um [$box yMax]] + $halo}] [um [$box xMax]] [expr {[um [$box yMax]] + $gap - $halo}]
}

# Partition pins

source [file join [file dirname [info script]] pins.tcl]

set ::placed_pins {}
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set outer_offset 20.0
set vertical_pitch 2.76
set horizontal_pitch 4.08

# One master serves all four placements. The west copies are R0 and the east
# ones MY, so the outer end is the master's west end and its east edge faces
# the centre channel.

# Hits: south edge, outer end
place_along [port_names {hit_a_* hit_b_*}] south $outer_offset $vertical_pitch

# Scan, space points, events and configuration: north edge, outer end
set position [place_along [port_names {scan_in* scan_out* scan_en test_mode}] north $outer_offset $vertical_pitch]
set position [place_along [port_names {sp_*}] north [expr {$position + 10.0}] $vertical_pitch]
set position [place_along [port_names {evt_*}] north [expr {$position + 10.0}] $vertical_pitch]
place_along [port_names {cfg_* module_id*}] north [expr {$position + 10.0}] $vertical_pitch

# Clock, reset and links: inner edge, the clock at its middle. Outgoing links
# sit above the clock and incoming ones below, so the vertical links between
# the upper and lower copies run straight along the centre channel.
set middle [expr {$height / 2.0}]
place_along clk_core east $middle 0
place_along rst_n east [expr {$middle - 3 * $horizontal_pitch}] 0
place_along [port_names {lnk_out_*}] east [expr {$middle + 10.0}] $horizontal_pitch
place_along [port_names {lnk_in_*}] east [expr {$middle - 20.0}] [expr {-$horizontal_pitch}]

check_all_pins_placed

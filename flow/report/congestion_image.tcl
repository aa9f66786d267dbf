# Congestion map of the top after global route, shown over the macros

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
set image $::env(REPORTS_DIR)/global_route_congestion.png
if {[info exists ::env(CONGESTION_IMAGE)]} { set image $::env(CONGESTION_IMAGE) }
save_image -resolution [expr {[info exists ::env(CONGESTION_RESOLUTION)] ? $::env(CONGESTION_RESOLUTION) : 2}] $image

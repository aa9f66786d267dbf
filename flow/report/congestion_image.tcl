# Congestion map of the top after global route, shown over the macros

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
save_image -resolution 2 $::env(REPORTS_DIR)/global_route_congestion.png

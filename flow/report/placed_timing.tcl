# Placed timing at the one corner that CORNERS names, with the flow SDC read afresh

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

puts "\n== constraints"
check_setup -verbose

puts "\n== corner $::env(CORNERS)"
report_wns
report_tns
report_wns -min
report_tns -min

puts "\n== worst setup paths"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout slew} -digits 3

puts "\n== worst hold path"
report_checks -path_delay min -group_path_count 1 -digits 3

puts "\n== area"
report_design_area
report_cell_usage

# Global route of the top at REPORT_STAGE, with its congestion report and map

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/global_route_congestion.rpt -allow_congestion -verbose

# The map needs the GUI's renderer, which runs this script and returns
gui::show "source [file join [file dirname [info script]] congestion_image.tcl]" false

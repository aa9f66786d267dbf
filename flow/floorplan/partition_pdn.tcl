# Partition power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The met4 straps are the supply pins, where the top's met5 straps land
define_pdn_grid -name partition -voltage_domains CORE -pins met4
add_pdn_stripe -grid partition -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid partition -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid partition -layers {met1 met4}

# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# met4 straps where the top's own cells are, met5 straps across the whole die.
# The met5 straps run out to the west and east edges, where the chip grid feeds them.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAMs: vccd1 and vssd1 are met4 rings
define_pdn_grid -name srams -voltage_domains CORE -macro -halo {5 5 5 5} \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid srams -layers {met4 met5}

# Partitions: their supply pins are met4 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -halo {5 5 5 5} -cells scp_partition
add_pdn_connect -grid partitions -layers {met4 met5}

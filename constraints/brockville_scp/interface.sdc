# brockville_scp interface, after a mode file has set the clocks

# Drivers and loads. The hand-off views are written without drivers
# (::scp_views), because a timing model counts the driver into every arc.
if {![info exists ::scp_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The kit SRAMs' Liberty limits their input transition to 0.04 ns, which no
# cell meets, and the flow runs on a copy without that limit. OpenSTA takes a
# transition limit only for the design, clocks and ports, so this one covers
# every net of the top and holds the SRAM inputs to 0.75 ns.
set_max_transition 0.75 [current_design]

# Derates: 5% OCV on every cell and net, 10% on the SRAMs, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# clk_core: hits
set_input_delay {*}$core -max 5.6 [get_ports hit_*]
set_input_delay {*}$core -min 0.0 [get_ports hit_*]

# clk_core: readout
set_input_delay {*}$core -max 6.25 [get_ports rd_ready]
set_input_delay {*}$core -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core -max 5.0 [get_ports {rd_data* rd_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rd_data* rd_valid}]

# clk_core: scan chains 0 to 9 (partitions and the top's core domain), 40% of
# the period each side of the pins
set scan_budget [expr {0.4 * $core_period}]
if {![info exists control_budget]} { set control_budget $scan_budget }
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# clk_fabric: scan chain 10 (the fabric domain)
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[10]}]

# clk_fabric: AHB-Lite
set_input_delay {*}$fabric -max 10.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_output_delay {*}$fabric -max 12.5 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Crossings between the clocks. Every one is a two-flop synchronizer, a
# Gray-coded counter bit or data held under a synchronized handshake, so
# only the delay into the first stage or the held register needs a bound:
# one core period without clock latency, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# The resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they have no input delay and only a bound of one
# core period to the registers they clear.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# rst_fabric_n also holds ahb_hreadyout high through one gate while it is low,
# as AHB-Lite asks of a slave in reset. The master samples that at its next
# fabric edge, so the path is bounded by one fabric period.
set_max_delay $fabric_period -from [get_ports rst_fabric_n] -to [get_ports ahb_hreadyout]

# scp_partition, flow constraints

set core_period 12.5

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan_en and test_mode are held by case analysis in both sign-off modes, so
# their budget there never binds. The flow leaves them free so that the shift
# paths (Q to SCD) get hold repair, and gives them the budget of a static
# signal, so that their paths into every SCE pin do not steer setup repair.
set control_budget 2.0

# The clock pin's driver in the flow (see interface.sdc)
set clock_driver sky130_fd_sc_hd__clkbuf_8

# The flow reads a copy of this file from its results folder, so it finds the
# interface constraints through its own setting rather than this file's path.
source [file join $::env(SCP_CONSTRAINTS) interface.sdc]

# scan_en and test_mode get no hold check, as at the top. Both are static in
# both sign-off modes, which hold them by case analysis, so delay cells on the
# scan_en tree would serve no signed-off path.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# brockville_scp, flow constraints

set core_period 12.5
set fabric_period 25.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# scan_en and test_mode are held by case analysis in both sign-off modes, so
# their budget there never binds. The flow leaves them free so that the shift
# paths (Q to SCD) get hold repair. They are static tester signals, so they get
# no budget at the pins: the partitions' own flow allows 2.0 ns for the wire
# from here, and their paths into every SCE pin then do not steer setup repair.
set control_budget 0.0

# The flow reads a copy of this file from its results folder, so it finds the
# interface constraints through its own setting rather than this file's path.
source [file join $::env(SCP_CONSTRAINTS) interface.sdc]

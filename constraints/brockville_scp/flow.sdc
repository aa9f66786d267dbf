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

# scan_en and test_mode again, counted from the clock edge at the pin rather
# than from the core registers' mean arrival. That arrival is about 9 ns after
# the edge once the top's tree is matched to the partitions, and it would be
# charged to the one-period bound of the pins' paths into the fabric domain
# (-8 ns at ss after the tree). Their hold is not checked, because both pins
# are static in both sign-off modes, which hold them by case analysis.
set_input_delay -clock clk_core -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Partition budgets. The top's own timing counts its paths into a partition
# from the partition's clock pin through its timing model, which left the
# hits to the upper row 1.3 ns of slack while their share outside the
# partition broke its 7.1 ns budget (a buf_8 and three buf_4 repeaters,
# 1.7 ns over 1.2 mm). The flow holds the inputs that broke their budgets to
# them instead: a pin's arrival at most the partition's mean register latency
# from its clock pin plus the budget after its tap. The latency that the
# H-tree balances with also holds the 0.19 ns of the partition SDC's clock
# driver, which let the hits of u_part2 reach 7.108 ns. The timer adds the
# tap's latency to the limit and takes off the setup uncertainty and the
# pin's setup in the partition's timing model, so both are added back, per
# edge. The limits
# wait for the routed partition's latency file, which the top's floorplan
# needs in the full chain; CI synthesizes the top on the placed abstract
# alone, without it.
if {![info exists ::scp_views] && [file exists $::env(SCP_PARTITION_LATENCY_FILE)]} {
  set latency_file [open $::env(SCP_PARTITION_SLOW_LATENCY_FILE)]
  set partition_latency [string trim [read $latency_file]]
  close $latency_file
  foreach {pins budget} {{hit_a_* hit_b_*} 7.1 rst_n 4.0 scan_in* 8.0} {
    foreach instance [get_cells -filter "ref_name == scp_partition" u_part*] {
      set clock_pin [get_pins -of_objects $instance -filter "name == clk_core"]
      foreach pin [get_pins [lmap name $pins { string cat [get_full_name $instance]/ $name }]] {
        foreach edge [get_timing_edges -from $clock_pin -to $pin] {
          if {![string match "* setup" [get_property $edge full_name]]} continue
          set limit [expr {$partition_latency + $budget + 0.4}]
          set_max_delay [expr {$limit + [get_property $edge delay_max_rise]}] -rise_to $pin
          set_max_delay [expr {$limit + [get_property $edge delay_max_fall]}] -fall_to $pin
        }
      }
    }
  }

  # The scan outputs' share is the wire from a partition's pin to the west
  # pins. It counts from the partition's reference register, the port's
  # output delay from the top's, and the tree balances the two. A maximum
  # delay through the pin, without clock latency or uncertainty, replaces
  # the port's check: the model's clock-to-output arc with the timer's 5%
  # derate, and the budget. Without it the routed top took 3.3 ns from
  # u_part2 to the west pins, where the budget leaves 3.0 ns, because the
  # repair saw 2 ns of slack on the port's own check.
  foreach instance [get_cells -filter "ref_name == scp_partition" u_part*] {
    set clock_pin [get_pins -of_objects $instance -filter "name == clk_core"]
    foreach pin [get_pins [get_full_name $instance]/scan_out*] {
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        set limit 8.0
        set_max_delay [expr {$limit + 1.05 * [get_property $edge delay_max_rise]}] -ignore_clock_latency \
          -rise_through $pin -to $core_scan_out
        set_max_delay [expr {$limit + 1.05 * [get_property $edge delay_max_fall]}] -ignore_clock_latency \
          -fall_through $pin -to $core_scan_out
      }
    }
  }

  # The hold share of the space points and the event pulses is the least
  # delay from a partition's pin to the merger's skid registers or the
  # counters' clock gates, less the lag of their clock behind the
  # partition's reference register at ff, and it must not be negative. A
  # minimum delay through the pin adds to the hold check the model's fastest
  # clock-to-output arc with the 5% early derate, less the partition's early
  # mean latency at ff from its pin and the hold uncertainty. The tap
  # cancels. The limit never eases the plain check.
  set fast_latency_file [open $::env(SCP_PARTITION_FAST_LATENCY_FILE)]
  set fast_latency [string trim [read $fast_latency_file]]
  close $fast_latency_file
  foreach instance [get_cells -filter "ref_name == scp_partition" u_part*] {
    set clock_pin [get_pins -of_objects $instance -filter "name == clk_core"]
    foreach pin [get_pins [lmap name {sp_data* sp_valid evt_*} { string cat [get_full_name $instance]/ $name }]] {
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        foreach {transition property} {-rise_through delay_min_rise -fall_through delay_min_fall} {
          set limit [expr {0.95 * [get_property $edge $property] - $fast_latency - 0.05}]
          if {$limit > 0.0} { set_min_delay $limit $transition $pin }
        }
      }
    }
  }
}

# Top: global routing plans every net without a non-default rule. The router
# drops such a rule one net at a time where it is congested, and starts its
# overflow iterations again after each. On the tool's clock nets this ran for
# half an hour, and after the sixth such restart on the trunk, H-tree and top
# branch it stopped with GRT-0183 (heap underflow). The H-tree's nets get
# their rule back before detailed routing (brockville_scp_pre_detail_route.tcl).
source [file join [file dirname [info script]] pre_global_route.tcl]

# The global router holds every clock net that drives no register to these
# layers, and widens the range only to reach a macro's pin (the last hop into
# the partitions' clock pins)
set_routing_layers -clock $::env(TOP_CLOCK_ROUTING_LAYERS)

# The trunk, H-tree and top branch keep their rule for detailed routing, in a
# property of the net. The row buffers' last hops into the partitions' pins
# lose theirs, because the pins' neighbours leave no room for it, and so do
# the other clock nets.
set kept 0
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[regexp {^clk_core_(trunk|htree|top_branch)} [$net getName]] && ![regexp {^clk_core_htree_row_} [$net getName]]} {
    odb::dbStringProperty_create $net detail_route_rule [$rule getName]
    incr kept
  }
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 971 "non-default rules cleared on $cleared nets for global routing, $kept of them kept for detailed routing"

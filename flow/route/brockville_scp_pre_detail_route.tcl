# The H-tree script marks its nets dont_touch so that repair leaves the
# trunk and the balancing cells alone. Antenna repair after detailed routing
# must add diodes to them too (ODB-0373 otherwise), so the mark is lifted here.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 972 "dont_touch lifted from $released nets for antenna repair"

# Antenna repair after detailed routing reroutes nets in this session, so the
# clock nets that drive no register keep the layers of the global route
set_routing_layers -clock $::env(TOP_CLOCK_ROUTING_LAYERS)

# The nets that global routing planned without their non-default rule get it
# back: the trunk, H-tree and top branch keep double width and spacing. The
# global route script sources this file too, ahead of its antenna repair,
# whose reroute must still see no rule.
if {![info exists ::scp_global_route]} {
  set block [ord::get_db_block]
  set restored 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net detail_route_rule]
    if {$property eq "NULL"} continue
    $net setNonDefaultRule [$block findNonDefaultRule [$property getValue]]
    incr restored
  }
  utl::info FLW 973 "non-default rules back on $restored nets for detailed routing"
}

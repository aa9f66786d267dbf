# Antenna repair of the top with a margin, because the kit's rule deck counts
# some ratios higher than the router does. About 1,000 nets break the rule at
# the margin after global route, and the diodes crowd the gcells around the
# partitions' pins, where the incremental route then stopped with GRT-0232.
# The repair is allowed to leave such congestion to the detailed router, and
# the overflow that it leaves is reported.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

global_route -start_incremental
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt

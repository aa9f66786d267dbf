name,figure,value
brockville_scp,bench_latency_cycles,21
brockville_scp,bench_store_rate_pct,100
brockville_scp,cell_area_um2,290363
brockville_scp,core_area_um2,7.78367e+06
brockville_scp,die_area_um2,7.90391e+06
brockville_scp,excepted_endpoints,3652
brockville_scp,exceptions,11
brockville_scp,hold_slack_ns,0.092051
brockville_scp,max_delays_ns,87.5
brockville_scp,period_ns,12.5
brockville_scp,power_mw,153.725
brockville_scp,setup_slack_ns,0.106132
brockville_scp,synth_cells,12305
brockville_scp,timed_endpoints,15310
brockville_scp,wire_length_um,2.08338e+06
scp_partition,bench_latency_cycles,21
scp_partition,bench_store_rate_pct,100
scp_partition,cell_area_um2,409090
scp_partition,core_area_um2,800237
scp_partition,die_area_um2,819966
scp_partition,excepted_endpoints,0
scp_partition,exceptions,4
scp_partition,hold_slack_ns,0.074799
scp_partition,period_ns,12.5
scp_partition,power_mw,13.2892
scp_partition,setup_slack_ns,0.082862
scp_partition,synth_cells,48277
scp_partition,timed_endpoints,22334
scp_partition,wire_length_um,1.81772e+06

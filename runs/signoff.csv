name,figure,value
huesca_rdv,bench_accept_permille,1000
huesca_rdv,bench_cycles,23235
huesca_rdv,bench_isolation_release_permille,804
huesca_rdv,bench_latency_cycles,10
huesca_rdv,bench_partition_list_tenths,37
huesca_rdv,bench_partition_match_permille,196
huesca_rdv,bench_partition_random_list_tenths,37
huesca_rdv,bench_partition_random_match_permille,90
huesca_rdv,bench_release_permille,999
huesca_rdv,cell_area_um2,2225.01
huesca_rdv,core_area_um2,72032.8
huesca_rdv,die_area_um2,73601.4
huesca_rdv,excepted_endpoints,1844
huesca_rdv,exceptions,22
huesca_rdv,hold_slack_ns,0.011935
huesca_rdv,max_delays_ns,22.25
huesca_rdv,period_ns,1.25
huesca_rdv,power_mw,134.5
huesca_rdv,setup_slack_ns,0.05882
huesca_rdv,synth_cells,10177
huesca_rdv,timed_endpoints,15261
huesca_rdv,wire_length_um,217152
rdv_match,bench_accept_permille,1000
rdv_match,bench_cycles,23235
rdv_match,bench_isolation_release_permille,804
rdv_match,bench_latency_cycles,10
rdv_match,bench_partition_list_tenths,37
rdv_match,bench_partition_match_permille,196
rdv_match,bench_partition_random_list_tenths,37
rdv_match,bench_partition_random_match_permille,90
rdv_match,bench_release_permille,999
rdv_match,cell_area_um2,3696.57
rdv_match,core_area_um2,5944
rdv_match,die_area_um2,8057.35
rdv_match,excepted_endpoints,0
rdv_match,exceptions,1
rdv_match,hold_slack_ns,0.008757
rdv_match,period_ns,1.25
rdv_match,power_mw,21.3277
rdv_match,setup_slack_ns,0.066948
rdv_match,synth_cells,22751
rdv_match,timed_endpoints,22461
rdv_match,wire_length_um,158119
rdv_release,bench_accept_permille,1000
rdv_release,bench_cycles,23235
rdv_release,bench_isolation_release_permille,804
rdv_release,bench_latency_cycles,10
rdv_release,bench_partition_list_tenths,37
rdv_release,bench_partition_match_permille,196
rdv_release,bench_partition_random_list_tenths,37
rdv_release,bench_partition_random_match_permille,90
rdv_release,bench_release_permille,999
rdv_release,cell_area_um2,10246
rdv_release,core_area_um2,17635.6
rdv_release,die_area_um2,18223.2
rdv_release,excepted_endpoints,0
rdv_release,exceptions,1
rdv_release,hold_slack_ns,0.004622
rdv_release,period_ns,1.25
rdv_release,power_mw,30.6585
rdv_release,setup_slack_ns,0.074211
rdv_release,synth_cells,50877
rdv_release,timed_endpoints,73806
rdv_release,wire_length_um,533572

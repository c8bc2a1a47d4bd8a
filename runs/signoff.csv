name,figure,value
huesca_rdv,bench_accept_permille,1000
huesca_rdv,bench_cycles,23235
huesca_rdv,bench_latency_cycles,10
huesca_rdv,bench_partition_list_tenths,37
huesca_rdv,bench_partition_match_permille,196
huesca_rdv,bench_partition_random_list_tenths,37
huesca_rdv,bench_partition_random_match_permille,90
huesca_rdv,bench_release_permille,999
huesca_rdv,cell_area_um2,2040.5
huesca_rdv,core_area_um2,72032.8
huesca_rdv,die_area_um2,73601.4
huesca_rdv,excepted_endpoints,1660
huesca_rdv,exceptions,22
huesca_rdv,hold_slack_ns,0.013436
huesca_rdv,max_delays_ns,22.25
huesca_rdv,period_ns,1.25
huesca_rdv,power_mw,133.228
huesca_rdv,setup_slack_ns,0.050823
huesca_rdv,synth_cells,8300
huesca_rdv,timed_endpoints,14121
huesca_rdv,wire_length_um,191509
rdv_match,bench_accept_permille,1000
rdv_match,bench_cycles,23235
rdv_match,bench_latency_cycles,10
rdv_match,bench_partition_list_tenths,37
rdv_match,bench_partition_match_permille,196
rdv_match,bench_partition_random_list_tenths,37
rdv_match,bench_partition_random_match_permille,90
rdv_match,bench_release_permille,999
rdv_match,cell_area_um2,3691.31
rdv_match,core_area_um2,5944
rdv_match,die_area_um2,8057.35
rdv_match,excepted_endpoints,0
rdv_match,exceptions,1
rdv_match,hold_slack_ns,0.005984
rdv_match,period_ns,1.25
rdv_match,power_mw,21.2724
rdv_match,setup_slack_ns,0.065674
rdv_match,synth_cells,23138
rdv_match,timed_endpoints,22249
rdv_match,wire_length_um,156521
rdv_release,bench_accept_permille,1000
rdv_release,bench_cycles,23235
rdv_release,bench_latency_cycles,10
rdv_release,bench_partition_list_tenths,37
rdv_release,bench_partition_match_permille,196
rdv_release,bench_partition_random_list_tenths,37
rdv_release,bench_partition_random_match_permille,90
rdv_release,bench_release_permille,999
rdv_release,cell_area_um2,9753.36
rdv_release,core_area_um2,17635.6
rdv_release,die_area_um2,18223.2
rdv_release,excepted_endpoints,0
rdv_release,exceptions,1
rdv_release,hold_slack_ns,0.007981
rdv_release,period_ns,1.25
rdv_release,power_mw,30.1408
rdv_release,setup_slack_ns,0.065687
rdv_release,synth_cells,47775
rdv_release,timed_endpoints,71051
rdv_release,wire_length_um,491919

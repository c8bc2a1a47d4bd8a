name,figure,value
huesca_rdv,bench_accept_permille,999
huesca_rdv,bench_cycles,23235
huesca_rdv,bench_isolation_release_permille,796
huesca_rdv,bench_latency_cycles,10
huesca_rdv,bench_partition_list_tenths,38
huesca_rdv,bench_partition_match_permille,621
huesca_rdv,bench_partition_random_list_tenths,38
huesca_rdv,bench_partition_random_match_permille,173
huesca_rdv,bench_release_permille,998
huesca_rdv,cell_area_um2,5102.84
huesca_rdv,core_area_um2,97875.9
huesca_rdv,die_area_um2,99701.3
huesca_rdv,excepted_endpoints,3762
huesca_rdv,exceptions,22
huesca_rdv,hold_slack_ns,0.008188
huesca_rdv,max_delays_ns,22.25
huesca_rdv,period_ns,1.25
huesca_rdv,power_mw,161.181
huesca_rdv,setup_slack_ns,0.025284
huesca_rdv,synth_cells,24504
huesca_rdv,timed_endpoints,28247
huesca_rdv,wire_length_um,381101
huesca_rdv_eco1,bench_accept_permille,1000
huesca_rdv_eco1,bench_cycles,23235
huesca_rdv_eco1,bench_isolation_release_permille,799
huesca_rdv_eco1,bench_latency_cycles,10
huesca_rdv_eco1,bench_partition_list_tenths,38
huesca_rdv_eco1,bench_partition_match_permille,621
huesca_rdv_eco1,bench_partition_random_list_tenths,38
huesca_rdv_eco1,bench_partition_random_match_permille,112
huesca_rdv_eco1,bench_release_permille,999
huesca_rdv_eco1,cell_area_um2,2419.33
huesca_rdv_eco1,core_area_um2,90466.3
huesca_rdv_eco1,die_area_um2,92221.8
huesca_rdv_eco1,excepted_endpoints,1860
huesca_rdv_eco1,exceptions,22
huesca_rdv_eco1,hold_slack_ns,0.011131
huesca_rdv_eco1,max_delays_ns,22.25
huesca_rdv_eco1,period_ns,1.25
huesca_rdv_eco1,power_mw,148.435
huesca_rdv_eco1,setup_slack_ns,0.066908
huesca_rdv_eco1,synth_cells,10196
huesca_rdv_eco1,timed_endpoints,15293
huesca_rdv_eco1,wire_length_um,253126
rdv_match,bench_accept_permille,999
rdv_match,bench_cycles,23235
rdv_match,bench_isolation_release_permille,796
rdv_match,bench_latency_cycles,10
rdv_match,bench_partition_list_tenths,38
rdv_match,bench_partition_match_permille,621
rdv_match,bench_partition_random_list_tenths,38
rdv_match,bench_partition_random_match_permille,173
rdv_match,bench_release_permille,998
rdv_match,cell_area_um2,5899.94
rdv_match,core_area_um2,10173.3
rdv_match,die_area_um2,10614.2
rdv_match,excepted_endpoints,0
rdv_match,exceptions,1
rdv_match,hold_slack_ns,0.000833
rdv_match,period_ns,1.25
rdv_match,power_mw,25.5468
rdv_match,setup_slack_ns,0.072611
rdv_match,synth_cells,35113
rdv_match,timed_endpoints,33758
rdv_match,wire_length_um,235890
rdv_release,bench_accept_permille,999
rdv_release,bench_cycles,23235
rdv_release,bench_isolation_release_permille,796
rdv_release,bench_latency_cycles,10
rdv_release,bench_partition_list_tenths,38
rdv_release,bench_partition_match_permille,621
rdv_release,bench_partition_random_list_tenths,38
rdv_release,bench_partition_random_match_permille,173
rdv_release,bench_release_permille,998
rdv_release,cell_area_um2,12886.6
rdv_release,core_area_um2,18470.2
rdv_release,die_area_um2,19062.4
rdv_release,excepted_endpoints,0
rdv_release,exceptions,1
rdv_release,hold_slack_ns,0.010893
rdv_release,period_ns,1.25
rdv_release,power_mw,34.7543
rdv_release,setup_slack_ns,0.053007
rdv_release,synth_cells,61786
rdv_release,timed_endpoints,93783
rdv_release,wire_length_um,572249

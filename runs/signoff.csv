name,figure,value
lpm_cluster,bench_lanes,4
lpm_cluster,bench_level_cycles,8
lpm_cluster,bench_lookup_latency_cycles,135
lpm_cluster,bench_lookups_per_kclk,2000
lpm_cluster,cell_area_um2,13510.4
lpm_cluster,core_area_um2,131533
lpm_cluster,die_area_um2,457810
lpm_cluster,excepted_endpoints,0
lpm_cluster,exceptions,1
lpm_cluster,hold_slack_ns,0.008577
lpm_cluster,period_ns,0.709
lpm_cluster,power_mw,402.349
lpm_cluster,setup_slack_ns,0.003209
lpm_cluster,sustained_over_architecture,1
lpm_cluster,synth_cells,59269
lpm_cluster,timed_endpoints,85188
lpm_cluster,wire_length_um,2.48207e+06
lpm_cluster_eco,bench_all_tables_lookups_per_kclk,2000
lpm_cluster_eco,bench_lanes,4
lpm_cluster_eco,bench_level_cycles,8
lpm_cluster_eco,bench_lookup_latency_cycles,135
lpm_cluster_eco,bench_lookups_per_kclk,2000
lpm_cluster_eco,bench_one_lane_lookups_per_kclk,500
lpm_cluster_eco,bench_schedule_lookups_per_kclk,1997
lpm_cluster_eco,bench_shared_lookups_per_kclk,1998
lpm_cluster_eco,cell_area_um2,13574.1
lpm_cluster_eco,core_area_um2,131533
lpm_cluster_eco,die_area_um2,457810
lpm_cluster_eco,excepted_endpoints,0
lpm_cluster_eco,exceptions,1
lpm_cluster_eco,hold_slack_ns,0.008578
lpm_cluster_eco,period_ns,0.709
lpm_cluster_eco,power_mw,402.553
lpm_cluster_eco,setup_slack_ns,0.002966
lpm_cluster_eco,sustained_over_architecture,1
lpm_cluster_eco,synth_cells,59428
lpm_cluster_eco,timed_endpoints,85218
lpm_cluster_eco,wire_length_um,2.48855e+06
lpm_tile,bench_lanes,4
lpm_tile,bench_level_cycles,8
lpm_tile,bench_lookup_latency_cycles,135
lpm_tile,bench_lookups_per_kclk,2000
lpm_tile,cell_area_um2,2712
lpm_tile,core_area_um2,12990.2
lpm_tile,die_area_um2,13242.7
lpm_tile,excepted_endpoints,0
lpm_tile,exceptions,1
lpm_tile,hold_slack_ns,0.004049
lpm_tile,period_ns,0.709
lpm_tile,power_mw,41.5569
lpm_tile,setup_slack_ns,0.003439
lpm_tile,synth_cells,12920
lpm_tile,timed_endpoints,23507
lpm_tile,wire_length_um,124749

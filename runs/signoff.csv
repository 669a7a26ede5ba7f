name,figure,value
viu_cluster,bench_cycles,1281
viu_cluster,bench_freeze_cycles,0
viu_cluster,bench_ops_per_cycle,6
viu_cluster,bench_workload_end_ns,1343.76
viu_cluster,bench_workload_start_ns,10.554
viu_cluster,cell_area_um2,4118.6
viu_cluster,core_area_um2,112745
viu_cluster,die_area_um2,113059
viu_cluster,excepted_endpoints,120
viu_cluster,exceptions,4
viu_cluster,hold_slack_ns,-0.002095
viu_cluster,period_ns,1.111
viu_cluster,power_mw,139.306
viu_cluster,setup_slack_ns,-0.064923
viu_cluster,synth_cells,14659
viu_cluster,timed_endpoints,36822
viu_cluster,wire_length_um,1.36318e+06
viu_tile,bench_cycles,1281
viu_tile,bench_freeze_cycles,0
viu_tile,bench_ops_per_cycle,6
viu_tile,bench_workload_end_ns,1343.76
viu_tile,bench_workload_start_ns,10.554
viu_tile,cell_area_um2,3137.31
viu_tile,core_area_um2,6108.79
viu_tile,die_area_um2,6255.99
viu_tile,excepted_endpoints,0
viu_tile,exceptions,2
viu_tile,hold_slack_ns,0.003355
viu_tile,period_ns,1.111
viu_tile,power_mw,9.01821
viu_tile,setup_slack_ns,-0.037138
viu_tile,synth_cells,22982
viu_tile,timed_endpoints,9094
viu_tile,wire_length_um,175348

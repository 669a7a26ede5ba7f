name,figure,value
viu_cluster,bench_cycles,1281
viu_cluster,bench_freeze_cycles,0
viu_cluster,bench_ops_per_cycle,6
viu_cluster,bench_workload_end_ns,1343.76
viu_cluster,bench_workload_start_ns,10.554
viu_cluster,cell_area_um2,2945.51
viu_cluster,core_area_um2,103520
viu_cluster,die_area_um2,103821
viu_cluster,excepted_endpoints,120
viu_cluster,exceptions,4
viu_cluster,hold_slack_ns,-0.069014
viu_cluster,period_ns,1.111
viu_cluster,power_mw,128.066
viu_cluster,setup_slack_ns,-0.175177
viu_cluster,synth_cells,14659
viu_cluster,timed_endpoints,33750
viu_cluster,wire_length_um,1.25169e+06
viu_tile,bench_cycles,1281
viu_tile,bench_freeze_cycles,0
viu_tile,bench_ops_per_cycle,6
viu_tile,bench_workload_end_ns,1343.76
viu_tile,bench_workload_start_ns,10.554
viu_tile,cell_area_um2,3115.19
viu_tile,core_area_um2,5484.91
viu_tile,die_area_um2,5625.55
viu_tile,excepted_endpoints,0
viu_tile,exceptions,2
viu_tile,hold_slack_ns,-0.006642
viu_tile,period_ns,1.111
viu_tile,power_mw,9.28412
viu_tile,setup_slack_ns,-0.201348
viu_tile,synth_cells,22620
viu_tile,timed_endpoints,8836
viu_tile,wire_length_um,195804

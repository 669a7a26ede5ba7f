# Cluster global route, once, with congestion and the top's use of M6 and M7
source flow/common.tcl
source flow/cluster/report.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
read_sdc $::env(CLUSTER_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Layers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
write_db $::env(CLUSTER_OUTPUT)

# Timing at the slow corner with global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports/5_1_groute_setup.rpt
report_path_groups $reports/5_1_groute_groups.rpt
report_worst_slack -max
report_tns -max

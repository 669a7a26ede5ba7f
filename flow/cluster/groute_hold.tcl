# Cluster hold repair at the fast corner on global-route parasitics, in a session with that corner alone,
# on the database of the stage's slew session (groute_slew.tcl)
source flow/common.tcl
source flow/cluster/report.tcl
source flow/cluster/repair_nets.tcl
source /opt/signoff/sdc.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner FF $::env(CLUSTER_TILE_FAST_LIB)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]

# Global route of the previous stage
# The database keeps the guides but not the router's state, so the router reads its segments back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
grt::read_segments [file rootname $::env(CLUSTER_INPUT)].segments
estimate_parasitics -global_routing
read_constraints_again
report_worst_slack -min
report_tns -min

# Hold repair
# Repair on placement estimates left 2,597 endpoints short by up to 45.9 ps once the wires were routed
# globally, most of them on the top's own registers, whose clock wires came out longer than estimated.
# Scan enable is free, as in the tree stage's repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_2_congestion.rpt -allow_congestion

check_guides groute_hold
write_db $::env(CLUSTER_OUTPUT)
# The route's state, for the repairs on the routed database to route their changes incrementally
grt::write_segments [file rootname $::env(CLUSTER_OUTPUT)].segments

# Hold at the fast corner with global-route parasitics
estimate_parasitics -global_routing
read_constraints_again
report_checks -path_delay min -group_path_count 5 > $reports/5_2_hold.rpt
report_worst_slack -min
report_tns -min

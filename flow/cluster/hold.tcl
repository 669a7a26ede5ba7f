# Cluster hold repair at the fast corner on the built tree, in a session with that corner alone
source flow/common.tcl
source flow/cluster/report.tcl
source /opt/signoff/sdc.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner FF $::env(CLUSTER_TILE_FAST_LIB)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_again

# Hold repair
# Scan enable is free, so that the chains' SI paths are fixed along with the data paths. The register
# file's operands may change at the mean clock arrival (a -min of 0), and the tiles' registers see the
# tile's own insertion on top of the trunk, so most of the 4,608 operand inputs need hold buffers. The
# stock cap of 20% of the instances stopped repair at 6,017 buffers (RSZ-0060), so it is raised.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
write_db $::env(CLUSTER_OUTPUT)

# Clock and hold reports at the fast corner
estimate_parasitics -placement
report_clock_skew -hold -include_internal_latency -digits 1 > $reports/4_cts_skew_FF.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency_FF.rpt
report_clock_arrivals $reports/4_cts_arrivals_FF.rpt [dict create FF $::env(CLUSTER_TILE_FAST_LIB)]
report_checks -path_delay min -group_path_count 5 > $reports/4_cts_hold.rpt
report_worst_slack -min
report_tns -min

# Cluster detailed route, fill and the final database, DEF and SPEF
source flow/common.tcl
source flow/cluster/report.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings

# The router runs on eight threads, twice the other stages. Its result depends on the count, so the
# count is fixed here.
set_thread_count 8

# Detailed route up to M7
# M8 and M9 carry only the power grid. M1 is reached for pin access only, as the guides begin at M2.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(CLUSTER_ROUTE_PASSES) \
  -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $reports/6_route_antennas.txt

# Fill
# Plain fillers only: the decap cells carry M1 that can come too close to wires already routed.
# Each flavour needs its own, since a gap is filled to match the implant of the cells beside it.
set fillers {}
foreach vt $::kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(CLUSTER_OUTPUT)
write_def [file rootname $::env(CLUSTER_OUTPUT)].def
report_wire_length -detailed_route -summary

# Routed timing at the slow corner
# The SDC is read between extraction and the SPEF, so that its loads and its reference pins both see
# routed parasitics. Hold at the fast corner is left to sign-off, which loads one corner a session.
set spef [file rootname $::env(CLUSTER_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
read_spef $spef
report_clock_arrivals $reports/6_route_arrivals.rpt [dict create SS $::env(CLUSTER_TILE_LIB)]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/6_route_setup.rpt
report_path_groups $reports/6_route_groups.rpt
check_scan_inputs $reports/6_route_scan_inputs.txt $::env(CLUSTER_TILE_LIB)
report_worst_slack -max
report_tns -max

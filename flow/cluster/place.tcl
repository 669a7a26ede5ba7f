# Cluster placement: repair and legalisation of the top's cells after the chains are stitched
source flow/common.tcl
source flow/cluster/report.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
read_sdc $::env(CLUSTER_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Electrical and setup repair
# Setup is repaired with scan enable held low again, as sign-off holds it in both modes.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Scan enable tree
# The twelve tiles' scan_en pins have no slew limit in the tile's model, and the repaired net reached the
# lane-1 tiles with 426 ps of slew.
source flow/scan_enable_tree.tcl
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
check_placement -verbose
global_connect
source flow/cluster/power_check.tcl

write_db $::env(CLUSTER_OUTPUT)

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports/3_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 500 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt
report_path_groups $reports/3_place_groups.rpt
check_scan_inputs $reports/3_place_scan_inputs.txt $::env(CLUSTER_TILE_LIB)
report_worst_slack -max
report_tns -max
report_design_area

# Tile global route on M2 to M5, with the timing on routed wire estimates
source flow/common.tcl
source flow/tile/report.tcl
read_db $::env(TILE_INPUT)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)

# Layers
# M6 and above belong to the cluster's wires over the tile, and M1 to the cells' pins and rails.
# Nearly all the wiring runs east and west on M2 and M4, so those two keep only a tenth in reserve.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.25

# The route is kept even where it overflows, so that the detailed router and sign-off count what is
# left. The overflow stands in the congestion report and in the log.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(TILE_REPORTS)/8_groute_congestion.rpt

# Repair on the global route's parasitics
# Placement estimates take every net at an average layer. Long nets that the global router puts on M2
# come out much slower: a buffer of the broadcast element drove 44 fF with 559 ps of slew at SS, and
# setup went from -5.2 ps after the tree to -304.8 ps here. Slew, capacitance, setup and hold are
# repaired on these parasitics and the tile is routed again from its new placement. The incremental
# global route took over 25 minutes on the first 27,744 nets of repair_design and was stopped.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_utilization 70
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_utilization 70
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(TILE_REPORTS)/8_groute_congestion_repaired.rpt

# The kit's technology LEF has no antenna rules, so no diodes are inserted.

write_db $::env(TILE_OUTPUT)

estimate_parasitics -global_routing
report_wire_length -global_route -summary
tile_reports 8_groute

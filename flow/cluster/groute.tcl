# Cluster global route with congestion and the top's use of M6 and M7
source flow/common.tcl
source flow/cluster/report.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]

# Layers
# M2 to M5 keep the stock quarter in reserve for the pins and jogs of the cells in the strips and
# channels. M6 and M7 carry only the top's long wires: over a tile nothing below them needs an access
# via, and the register-file buses of the pipes above already take 20 of the 29 M7 tracks in every bit
# column over the lowest tiles. A quarter in reserve there left 6.75 of 9 M7 tracks a gcell, so the
# broadcast and control wires could not climb out of the pair channels onto the free M6 over the tiles.
# Clock nets stay on M4 to M7, near the M5 wire that the tree's balance estimates: left on M2 and M3, the
# mask registers' long gated trees came out up to 99 ps later than the compact ones in the west strip.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# The route is kept where it overflows, so that the detailed router and sign-off count what is left.
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 20 -allow_congestion -verbose

# Repair on the global route's parasitics
# Placement estimates missed the long wires across the die: around the tile of R25 a BUFx6f drove the
# shift count 260 um east with 582 ps of slew at the far tile, and an INVx1 took 216 ps on another. Slew,
# capacitance and setup are repaired here. Hold was repaired after the tree at the fast corner, and setup
# repair leaves it alone.
# From here on the route is only changed, never made again: every later change is routed incrementally,
# and the hold stage reads this route back. A fresh route of one placement moved the top's clock
# branches by up to 20 ps and setup by 40 to 100 ps, which undid the clock balance below, and hold
# repaired on one route missed by 54 ns in all on the next (cluster_clock4).
estimate_parasitics -global_routing
read_constraints_again
if {$::env(CLUSTER_CLOCK_BALANCE)} {
  source flow/cluster/clock_balance.tcl
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_pin_swap

# The resizer routes its own changes incrementally, and an incremental route opened around it as well
# corrupted the router's edge usage (GRT-0228), so only the legalisation is wrapped.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt -allow_congestion

# Slew repair on the repaired route
# The repairs above move nets between layers: in cluster_route4 long pair-channel nets came out partly
# on M2 (46 ohm/um against 12 on M6), 77 nets over the limit, the worst 619 ps.
estimate_parasitics -global_routing
read_constraints_again
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_slew.rpt -allow_congestion
write_db $::env(CLUSTER_OUTPUT)
grt::write_segments [file rootname $::env(CLUSTER_OUTPUT)].segments

# Timing at the slow corner with global-route parasitics
estimate_parasitics -global_routing
read_constraints_again
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports/5_1_groute_setup.rpt
report_path_groups $reports/5_1_groute_groups.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_1_groute_electrical.rpt
report_worst_slack -max
report_tns -max

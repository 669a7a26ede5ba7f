# Cluster slew repair at the slow corner on global-route parasitics, ahead of the hold repair of the same
# stage (groute_hold.tcl), in a session with that corner alone
# Figures of release2 that this session answers, read on its databases (runs/cluster_repair2.rst):
# - 37 pins over the 320 ps slew limit at SS after the route, 19 of them pipe 3's result outputs: their
#   port buffers stand at the tiles and drive up to 127 um of wire to the south edge, which repair_design
#   leaves as it is (on release2's global route rf_p3_res[107] stood at 604 ps before and after it);
# - flat timing over both levels fails on the paths between a pair's tiles, where stages at 202 to 298 ps
#   of slew each cost 50 to 130 ps more than at the slews that the tile was closed with, and the top's
#   setup misses (-13.5 ps) are on the shift counts, where the tile's BUFx2 output drives 33 fF.
# The same repair on the routed database (route_repair.tcl) converged in its detailed route but stopped
# on a tile pin without an access point; here the detailed route stage routes every net from the start.
source flow/common.tcl
source flow/cluster/report.tcl
source flow/cluster/repair_nets.tcl
source /opt/signoff/sdc.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]

# Global route of the previous stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
grt::read_segments [file rootname $::env(CLUSTER_INPUT)].segments
estimate_parasitics -global_routing
read_constraints_again
puts "groute_slew: before its repair"
report_worst_slack -max
report_tns -max
set_max_transition 256 [current_design]
report_check_types -max_slew -violators > $reports/5_2_slew_before.rpt
set_max_transition 320 [current_design]

# Nets over 256 ps, the specification's limit with a 20% margin for the detailed route, then the pair
# paths: the broadcast element at 200 ps, the shift counts at 250 ps. Every other net is held meanwhile;
# the resizer routes its own changes incrementally.
# The first global route's repair works at 288 ps, and release2's sign-off at SS still had 21 pins over
# 320 ps besides the port nets (worst 354 ps), 18 of them under 320 ps on the global route. On
# release2's global route the 256 ps margin took 289 buffers on 226 nets and cost to_tiles 12 ps
# (-10.9 to -22.9) and core_clk 29 ps of TNS, which the threshold-swap ECO is left to recover.
# The failing flat stages stand at 267 to 298 ps on the routed database. On release2's global route the
# pair paths at 200 ps took 302 buffers and cost the top's tile_to_tile group 21 ps (-2.2 to -23.5), all
# on the shift counts: the tile's model keeps its setup time at a shift-count pin whatever the slew
# (132.9 ps), so the top's sign-off counts only the buffers' delay, while the broadcast element reaches
# its tiles with about 100 ps to spare in that view. At 250 ps on every pair path the repair took 70
# buffers on 47 nets and left every group's slack as it was, but the broadcast element into
# u_tile_p2_l1 still reached its pins at 228 ps (298 ps routed in release2).
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set targets [slew_nets $reports/5_2_slew_before.rpt]
set broadcast_nets [pair_path_nets {u_tile_*/bcast_own[*] u_tile_*/bcast_pair[*]}]
set count_nets [pair_path_nets {u_tile_*/shift_count_own[*] u_tile_*/shift_count_pair[*]}]
puts "groute_slew: [llength $targets] nets over the slew limit, [llength $broadcast_nets] nets on the\
  broadcast element's pair paths, [llength $count_nets] on the shift counts'"
repair_only $targets 256
repair_only $broadcast_nets 200
repair_only $count_nets 250

# Repeaters on the output-port nets still over 288 ps, a BUFx4f every 60 um at most
estimate_parasitics -global_routing
set_max_transition 288 [current_design]
report_check_types -max_slew -violators > $reports/5_2_slew_repaired.rpt
set_max_transition 320 [current_design]
set ports_over [slew_nets $reports/5_2_slew_repaired.rpt]
global_route -start_incremental
set repeaters [port_repeaters $ports_over 60 x4f]
puts "groute_slew: $repeaters repeaters on output-port nets"
# Only new and resized cells move while they are legalised: in a first version of this session the
# legalisation moved 685 um of cells in all, and the incremental route of their nets took the top's setup
# from -43.5 to -56.9 ps (a BUFx12f's input wire rerouted on thin metal, 77.6 to 119.2 ps).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_slew.rpt -allow_congestion

check_guides groute_slew
write_db $::env(CLUSTER_OUTPUT)
grt::write_segments [file rootname $::env(CLUSTER_OUTPUT)].segments

# Slew and setup at the slow corner with global-route parasitics
estimate_parasitics -global_routing
read_constraints_again
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_slew_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_2_slew_setup.rpt
report_path_groups $reports/5_2_slew_groups.rpt
puts "groute_slew: after its repair"
report_worst_slack -max
report_tns -max

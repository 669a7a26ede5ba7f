# Tile detailed route, fill and the final database
source flow/common.tcl
read_db $::env(TILE_INPUT)
kit_settings

# Detailed route
# The passes are capped, so that a route that does not converge still ends with a database that
# sign-off can read. The router counts them from 0 to TILE_ROUTE_PASSES.
set reports $::env(TILE_REPORTS)
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -droute_end_iter $::env(TILE_ROUTE_PASSES) \
  -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/9_route_antennas.txt

# Fill
# Plain fillers only: the decap cells carry M1 that can come too close to wires that are already routed.
# Each flavour needs its own, since a gap is filled to match the implant of the cells beside it.
set fillers {}
foreach vt $::kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(TILE_OUTPUT)
write_def [file rootname $::env(TILE_OUTPUT)].def
report_wire_length -detailed_route -summary

# Routed timing
# The SDC is read between extraction and the SPEF, so that its loads and its reference pins both see
# routed parasitics. read_spef is given each corner, since one unnamed read leaves FF hold a few ps off.
source flow/tile/report.tcl
set spef [file rootname $::env(TILE_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
foreach corner $::kit_corners {
  read_spef -corner $corner $spef
}
report_clock_skew -setup -scenes SS -digits 1 > $reports/9_route_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/9_route_skew.txt
report_clock_latency -scenes SS -digits 1 > $reports/9_route_latency.txt
report_clock_latency -scenes FF -digits 1 >> $reports/9_route_latency.txt
tile_reports 9_route

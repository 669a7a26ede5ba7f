# Tile clock tree from the north-edge clock pin, then setup and hold repair on the built tree
source flow/common.tcl
source flow/tile/report.tcl
read_db $::env(TILE_INPUT)
kit_settings
read_sdc $::env(TILE_FUNC_SDC)

# Clock tree
# LVT buffers keep the insertion delay, and with it the spread between SS and FF, low. The wire
# estimate for the tree is M5's, set in kit_settings, and the router keeps clock nets on M4 and M5.
# The tree's nets get no wider spacing: M4 is full of the bit-crossing wires, and the global router
# would otherwise drop the rule net by net, each time after another round of congestion passes.
set_routing_layers -signal M2-M5 -clock M4-M5
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement

# Port budgets on the built tree
# The SDC is read again so that every port delay counts from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
estimate_parasitics -placement

set reports $::env(TILE_REPORTS)
report_clock_skew -setup -scenes SS -digits 1 > $reports/7_cts_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/7_cts_skew.txt
report_clock_latency -scenes SS -digits 1 > $reports/7_cts_latency.txt
report_clock_latency -scenes FF -digits 1 >> $reports/7_cts_latency.txt

# Setup, then hold
# Hold is repaired with scan enable free, so that the chains' SI paths are fixed along with the data
# paths. The margin covers the 4 to 6 ps of hold that a block loses in the cluster's flat timing.
repair_timing -setup -setup_margin 0 -max_utilization 70
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]

# Setup again after hold
# A hold buffer can land ahead of a fanout whose other branches are setup-critical: one on ctl_opcode[2]
# cost the carry-in registers 46 ps. This pass resizes and splits around such buffers.
repair_timing -setup -setup_margin 0 -max_utilization 70

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(TILE_OUTPUT)

estimate_parasitics -placement
tile_reports 7_cts

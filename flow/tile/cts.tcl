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
source flow/tile/clock.tcl
detailed_placement

# Scan enable tree
# Built after the clock gates' copies, whose SE pins join the net, since no pin can join the tree's
# dont_touch nets afterwards. Repair had left leaf nets of up to 33 SE pins over 90 um, 437 ps routed.
source flow/scan_enable_tree.tcl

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
# The kit's hold buffers HB1 to HB4 are freed for this step only. Every operand and broadcast input
# needs about 20 ps at FF, which took two or three BUFx2 a bit; one HB3 gives 29 ps in a single cell.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_utilization 70
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
set_case_analysis 0 [get_ports scan_en]

# Setup again after hold
# A hold buffer can land ahead of a fanout whose other branches are setup-critical: one on ctl_opcode[2]
# cost the carry-in registers 46 ps. This pass resizes and splits around such buffers.
repair_timing -setup -setup_margin 0 -max_utilization 70

# Legalisation
detailed_placement
optimize_mirroring

# Hold mend
# The last setup pass speeds up or removes hold buffers that sit ahead of setup-critical branches, and
# leaves the registers behind the same input buffer short again (u_ctl.shift_arithmetic from
# ctl_opcode[1] by 14.5 ps at FF). Each endpoint still short gets a delay cell on its own pin, grown
# from a BUFx2 through HB1 to HB4 until hold is met, and never past the point where its own setup slack
# at SS goes negative. This runs on the legalised placement, so that only the new cells move
# afterwards. Mirroring is optimised once more after that, because detailed_placement puts every cell
# back in its row's orientation (2,500 um more wire).
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
estimate_parasitics -placement
set short {}
foreach path_end [find_timing_paths -path_delay min -corner FF -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path_end endpoint]]
}
foreach name $short {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 10} {
    continue
  }
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set delay [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  estimate_parasitics -placement
  foreach cell [lrange $delay_cells 1 end] {
    if {[get_property $pin slack_min] >= 0} {
      break
    }
    set smaller [$delay getMaster]
    $delay swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    if {[get_property $pin slack_max] < 0} {
      $delay swapMaster $smaller
      estimate_parasitics -placement
      break
    }
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(TILE_OUTPUT)

estimate_parasitics -placement
tile_reports 7_cts

# Cluster clock: own trunk and spines to the tiles, a built tree for the top's registers
source flow/common.tcl
source flow/cluster/report.tcl
source /opt/signoff/sdc.tcl
set reports $::env(CLUSTER_REPORTS)
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
read_sdc $::env(CLUSTER_FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

# One clock buffer at x, y um, fed from a net, driving a new net named after it
# The net takes a suffix, because a net and an instance of one name clash in the written netlist.
proc add_clock_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::clock_buffer $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Geometry from the placed tiles
# A pair's channel lies between its lower tile's top edge and its upper tile's bottom edge, and each
# tile's clock pin is at the middle of the edge that faces that channel.
proc centre_x {inst} {
  set box [[$::block findInst $inst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
foreach pair {0 1 2} {
  set lower [[$block findInst u_tile_p[expr {2 * $pair}]_l0] getBBox]
  set upper [[$block findInst u_tile_p[expr {2 * $pair + 1}]_l0] getBBox]
  set channel_y($pair) [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]
}
set half_x(0) [centre_x u_tile_p0_l0]
set half_x(1) [centre_x u_tile_p0_l1]
set west_tile [[$block findInst u_tile_p0_l0] getBBox]
set east_tile [[$block findInst u_tile_p0_l1] getBBox]
set gap_x [expr {([$west_tile xMax] + [$east_tile xMin]) / 2.0 / $dbu}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]

# The port must face the middle pair's channel, where the trunk runs.
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
if {abs($port_y - $channel_y(1)) > 5.0} {
  error "clk is at y = $port_y um, more than 5 um off the middle pair's channel at $channel_y(1) um"
}

# Sinks of the top, taken off the port's net before the trunk is built
foreach inst [$block getInsts] {
  if {[string match u_tile_p* [$inst getName]] && [[$inst findITerm clk] getNet] ne $root_net} {
    error "[$inst getName]/clk is not on the clock port's net"
  }
}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [[$block findInst u_tile_p0_l0] getMaster]} {
    lappend top_sinks $iterm
  }
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}

# Root and trunk
# The root stands in the west strip beside the port. The trunk runs east in the middle pair's channel
# to a driver at the middle of the west half, which feeds that half's spine and, through a repeater in
# the gap between the halves, the east half's spine.
set root [add_clock_buffer clock_root 2.0 $channel_y(1) $root_net]
set trunk_west [add_clock_buffer clock_trunk_l0 $half_x(0) $channel_y(1) $root]
set spine(0) [add_clock_buffer clock_spine_l0 $half_x(0) $channel_y(1) $trunk_west]
set trunk_gap [add_clock_buffer clock_trunk_gap $gap_x $channel_y(1) $trunk_west]
set spine(1) [add_clock_buffer clock_spine_l1 $half_x(1) $channel_y(1) $trunk_gap]

# Spines and taps
# Each spine runs north and south over the middle of its half and feeds one tap in every pair
# channel. A tap drives the clock pins of the pair's two tiles in its half, which face it across the
# channel, so the two tiles of the loop share their last buffer.
foreach lane {0 1} {
  foreach pair {0 1 2} {
    set tap [add_clock_buffer clock_tap_p${pair}_l${lane} $half_x($lane) $channel_y($pair) $spine($lane)]
    foreach pipe [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      [[$block findInst u_tile_p${pipe}_l${lane}] findITerm clk] connect $tap
    }
  }
}

# Top's own registers
# They hang from the root on a net of their own, in the west strip, and the tree builder builds their
# tree and the trees behind every clock gate of the top, the AXI clock gate included. Only listed nets
# are built, so every gated net is listed, and the trunk and taps are left as they are.
set top_root_x [expr {[$west_tile xMin] / 2.0 / $dbu}]
set top_root [add_clock_buffer clock_top $top_root_x $channel_y(1) $root]
foreach iterm $top_sinks {
  $iterm connect $top_root
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
# The names go over as one plain string. As a Tcl list, a name with escaped brackets
# (u_csr.g_counter\[0\].u_counter.clk) is wrapped in braces, which the tree builder takes as part of the
# name, and it stops at CTS-0056.
set built_nets [join [lmap net [concat [list $top_root] $gated_nets] {$net getName}]]
clock_tree_synthesis -clk_nets $built_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement

# Balance against the tiles
# A tile's registers see the trunk, the tap and the tile's own insertion delay, the mean of the
# clock_tree_path arcs in its timing model (about 250 ps at SS). Delay buffers go in at the root of the
# earlier branch until the halves are within 10 ps and the top's registers within 20 ps of the tiles.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set channel [open $::env(CLUSTER_TILE_LIB)]
set arc {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
set paths [regexp -all -inline $arc [read $channel]]
close $channel
if {[llength $paths] != 4} {
  error "expected a min and a max clock_tree_path on the tile's clock pin in $::env(CLUSTER_TILE_LIB)"
}
set tile_insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

# Mean latency in ps of the top's registers, and of the tiles' registers in one half or both
proc top_latency {} {
  set top {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend top [expr {[dict get $corners SS] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
}
proc tile_latency {{lanes {0 1}}} {
  sta::worst_slack_cmd max
  set tiles {}
  foreach lane $lanes {
    foreach pin [get_pins u_tile_p*_l$lane/clk] {
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
      lappend tiles [expr {[dict get $corners SS] * 1e12 + $::tile_insertion}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
}

# Delay buffers right before a load pin
# Each new buffer goes in front of the same load, so the earlier ones stay upstream of it. insert_buffer
# may append a number to the name that it is given, so no later step looks a buffer up by its name.
# A step inserts as many buffers as the last step's delay per buffer says are missing, at least one.
proc add_delay {load_pin location name count} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $load_pin] -location $location \
      -buffer_name ${name}_$index
  }
  estimate_parasitics -placement
}

proc buffer_count {early per_buffer} {
  if {$per_buffer <= 0} {
    return 1
  }
  return [expr {max(1, int($early / $per_buffer))}]
}

# The east spine comes a repeater and 260 um of trunk later, so the west spine waits for it.
set per_buffer 0
for {set step 0} {$step < 20} {incr step} {
  set early [expr {[tile_latency 1] - [tile_latency 0]}]
  puts [format "halves step %d: east %.1f ps after west" $step $early]
  if {$step > 0} {
    set per_buffer [expr {abs($last - $early) / $count}]
  }
  if {abs($early) <= 10.0} {
    break
  }
  if {$early < 0} {
    error [format "the west half's tiles are %.1f ps later than the east half's" [expr {-$early}]]
  }
  set count [buffer_count $early $per_buffer]
  set last $early
  add_delay clock_spine_l0/A [list $half_x(0) $channel_y(1)] clock_west_delay_$step $count
}
if {abs($early) > 10.0} {
  error [format "the halves stay %.1f ps apart" $early]
}

# The earlier of the top's registers and the tiles then waits for the other.
set per_buffer 0
for {set step 0} {$step < 20} {incr step} {
  set early [expr {[tile_latency] - [top_latency]}]
  puts [format "top step %d: tiles %.1f ps after the top" $step $early]
  if {$step > 0} {
    set per_buffer [expr {abs($last - $early) / $count}]
  }
  if {abs($early) <= 20.0} {
    break
  }
  set count [buffer_count [expr {abs($early)}] $per_buffer]
  set last $early
  if {$early > 0} {
    add_delay clock_top/A [list $top_root_x $channel_y(1)] clock_top_delay_$step $count
  } else {
    add_delay clock_trunk_l0/A [list $half_x(0) $channel_y(1)] clock_trunk_delay_$step $count
  }
}
if {abs($early) > 20.0} {
  error [format "the top's registers and the tiles stay %.1f ps apart" $early]
}
detailed_placement

# Setup repair on the built tree
# Hold is repaired in a session of its own at the fast corner. With both corners loaded, axi_clk got the
# slow corner's latency up to its clock gate at the fast corner too, and hold repair chased misses of
# up to 340 ps on the paths into the AXI registers until it ran out of buffers (RSZ-0060 at 6,015).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
write_db $::env(CLUSTER_OUTPUT)

# Clock and timing reports at the slow corner
estimate_parasitics -placement
report_clock_skew -setup -include_internal_latency -digits 1 > $reports/4_cts_skew_SS.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency_SS.rpt
report_clock_arrivals $reports/4_cts_arrivals_SS.rpt [dict create SS $::env(CLUSTER_TILE_LIB)]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/4_cts_setup.rpt
report_path_groups $reports/4_cts_groups.rpt
report_worst_slack -max
report_tns -max

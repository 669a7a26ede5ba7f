# Cluster clock: own trunk and spines to the tiles, and the top's trees balanced against them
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
# to a driver in the gap between the halves, and from there one branch runs back west and one east to
# the two spines, through the same number of repeaters over the same lengths. A spine fed straight from
# the west end of the trunk came 95 ps early at SS, and delay buffers that matched it there left it 23 ps
# late at FF, because the buffers speed up more at FF than the trunk's wire does.
# No trunk wire is longer than about 75 um. The router chooses the layer of each clock wire, and the two
# unbuffered 135 um branches out of the gap came out on M4 in the west and on M6 in the east, which put
# the west half's tiles 57 ps after the east half's at FF. Short stages keep that difference small.
set trunk_reach 75.0
set root [add_clock_buffer clock_root 2.0 $channel_y(1) $root_net]
set trunk $root
set stages [expr {int(ceil(($gap_x - 2.0) / $trunk_reach))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set trunk [add_clock_buffer clock_trunk_$stage [expr {2.0 + ($gap_x - 2.0) * $stage / $stages}] $channel_y(1) $trunk]
}
set trunk_gap [add_clock_buffer clock_trunk_gap $gap_x $channel_y(1) $trunk]
foreach lane {0 1} {
  set stages [expr {int(ceil(abs($half_x($lane) - $gap_x) / $trunk_reach))}]
  set branch $trunk_gap
  for {set stage 1} {$stage < $stages} {incr stage} {
    set branch [add_clock_buffer clock_branch_l${lane}_$stage \
      [expr {$gap_x + ($half_x($lane) - $gap_x) * $stage / $stages}] $channel_y(1) $branch]
  }
  set spine($lane) [add_clock_buffer clock_spine_l$lane $half_x($lane) $channel_y(1) $branch]
}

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

# Top's own registers and clock gates
# Both hang from the root in the west strip, on nets of their own, so that each gated branch can be
# delayed apart from the free registers once the trees are built. A gate that drives registers as
# well as further gates, as the AXI clock gate does, feeds those registers through a buffer of their
# own, for the same reason.
proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"}]
}
set top_root_x [expr {[$west_tile xMin] / 2.0 / $dbu}]
set top_registers [add_clock_buffer clock_top_registers $top_root_x $channel_y(1) $root]
set top_gates [add_clock_buffer clock_top_gates $top_root_x $channel_y(1) $root]
foreach iterm $top_sinks {
  $iterm connect [expr {[is_clock_gate [$iterm getInst]] ? $top_gates : $top_registers}]
}

# Gated branches of one level
# A gate's enable is checked at its clock input, which comes a whole branch's insertion before its
# registers. The tree builder gave the counters' gates three levels below them, about 120 ps at SS, and
# aclk_en missed their enables by 62 ps. Where a gate feeds only registers, all within 40 um of their
# centre, it drives one buffer at that centre, which drives them all (about 85 ps in all), and the tree
# builder leaves the net alone. A second buffer input on the same gate made its branch slower, since
# ICGx1 is a weak driver.
set flat_reach [expr {40 * $dbu}]
set flat_registers 0
if {[info exists ::env(CLUSTER_FLAT_REGISTERS)] && $::env(CLUSTER_FLAT_REGISTERS) ne ""} {
  set flat_registers $::env(CLUSTER_FLAT_REGISTERS)
}
set built_nets [list $top_registers $top_gates]
set split 0
set flat 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  set gates_below 0
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_clock_gate [$iterm getInst]]} {
      incr gates_below
    } else {
      lappend registers $iterm
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$gates_below && [llength $registers]} {
    set centre_x [mean $xs]
    set centre_y [mean $ys]
    set far 0
    foreach x $xs y $ys {
      set far [expr {max($far, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$far <= $flat_reach} {
      # A counter's 48 registers on one BUFx12f reached 65.7 ps of clock slew at TT against 60 (release2),
      # and stronger or faster drivers in its place 61.3 ps at best (runs/cluster_repair2.rst). With
      # CLUSTER_FLAT_REGISTERS set, a larger group is split along x into parts of at most that many
      # registers, each with its own buffer at its centre (trial cluster_clock6, not yet in a release).
      if {$flat_registers > 0 && [llength $registers] > $flat_registers} {
        set parts [expr {int(ceil([llength $registers] / double($flat_registers)))}]
        set order [lsort -integer -indices [lmap x $xs {expr {int($x)}}]]
        set size [expr {int(ceil([llength $registers] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
          set members [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
          set part_x [mean [lmap i $members {lindex $xs $i}]]
          set part_y [mean [lmap i $members {lindex $ys $i}]]
          set leaf [add_clock_buffer clock_gated_[incr flat] [expr {$part_x / $dbu}] [expr {$part_y / $dbu}] \
            $gated]
          foreach i $members {
            set iterm [lindex $registers $i]
            $iterm disconnect
            $iterm connect $leaf
          }
        }
        continue
      }
      set leaf [add_clock_buffer clock_gated_[incr flat] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $gated]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
      }
      continue
    }
  }
  lappend built_nets $gated
  if {$gates_below && [llength $registers]} {
    lassign [$gate getLocation] x y
    set feed [add_clock_buffer clock_registers_[incr split] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      $gated]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $feed
    }
    lappend built_nets $feed
  }
}

# Only listed nets are built, so every other gated net is listed, and the trunk and taps are left as they are.
# The names go over as one plain string. As a Tcl list, a name with escaped brackets
# (u_csr.g_counter\[0\].u_counter.clk) is wrapped in braces, which the tree builder takes as part of the
# name, and it stops at CTS-0056.
# The mask registers' gates stand in the west strip and their registers along the pair channels up to
# 320 um east. The tree builder is asked for leaves of at most ten registers within 20 um and for a
# buffer every 60 um of its own wire, but on these rows of registers it still left leaves of up to
# 160 um, which the leaf clusters and repeaters below split.
set built_nets [join [lmap net $built_nets {$net getName}]]

# The scan-enable tree is dont_touch, and odb refuses any new connection to such a net (ODB-0373). The
# tree builder stopped on one once, at a clock gate whose SE pin hangs on a leaf of that tree, so the
# protection is lifted around it and set again after.
set protected_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend protected_nets $net
    $net setDoNotTouch 0
  }
}
clock_tree_synthesis -clk_nets $built_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -distance_between_buffers 60 -repair_clock_nets -apply_ndr none

# Scan enable of cloned gates
# The tree builder clones a gate whose registers are spread, and the clone's SE stays on the leaf of
# the original, up to 360 um away (385 ps of slew in cluster_route4). Each clone takes the nearest leaf.
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_leaves $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]] || ![is_clock_gate $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set best inf
  foreach leaf $scan_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set enable [$inst findITerm SE]
  set leaf_net [[$nearest findITerm Y] getNet]
  if {[$enable getNet] ne $leaf_net} {
    $enable disconnect
    $enable connect $leaf_net
    incr moved
  }
}
puts "clock: $moved cloned clock gates moved to their nearest scan-enable leaf"

foreach net $protected_nets {
  $net setDoNotTouch 1
}
puts "clock: [llength $protected_nets] dont_touch nets released around the tree builder"
detailed_placement

# Balance against the tiles
# A tile's registers see the trunk, the tap and the tile's own insertion delay, the mean of the
# clock_tree_path arcs in its timing model. The halves are checked against each other first. The top's
# widest leaves are then split, and its tree is delayed point by point from the root down, until every
# register of the top lies within about half a delay buffer of the tiles' mean.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_again
lassign [tile_insertion $::env(CLUSTER_TILE_LIB)] inside_min inside_max
set tile_inside [expr {($inside_min + $inside_max) / 2.0}]

# Core registers behind the AXI outputs
# The readies are combinational from u_axi_slave.core_rst, a core_clk register, and are checked against
# the AXI registers' mean with 188 ps after a core edge. On a branch of its own from the root, the
# register shared only the root with the AXI registers, so the derates of both whole branches counted
# and the readies missed by 88 ps. Every core_clk register that reaches an AXI output now hangs from the
# AXI clock gate's input, through a buffer that feeds the gate and a leaf of its own, so that the tree up
# to the gate is common to both ends of the path.
set axi_gate [[sta::sta_to_db_pin [lindex [get_property [get_clocks axi_clk] sources] 0]] getInst]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set launch_registers {}
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $axi_outputs \
    -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port] && [get_name [get_property $path startpoint_clock]] eq "core_clk"} {
    set inst [[sta::sta_to_db_pin $start] getInst]
    dict set launch_registers [$inst getName] $inst
  }
}
if {![dict size $launch_registers]} {
  error "no core_clk register reaches an AXI output, so the search for them has failed"
}
lassign [$axi_gate getLocation] x y
set axi_feed [add_clock_buffer clock_axi_feed [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
  [[$axi_gate findITerm CLK] getNet]]
[$axi_gate findITerm CLK] disconnect
[$axi_gate findITerm CLK] connect $axi_feed
set launch_pins {}
set launch 0
dict for {name inst} $launch_registers {
  lassign [$inst getLocation] x y
  set leaf [add_clock_buffer clock_axi_launch_[incr launch] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $axi_feed]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  lappend launch_pins [$clock_pin getName]
}
puts "clock: [llength $launch_pins] core_clk registers behind the AXI outputs moved to the AXI gate's input"
detailed_placement
estimate_parasitics -placement

# Aims
# Registers are balanced on their latency less their aim, in ps after the tiles' mean. The path from
# core_rst to the readies takes about 30 ps more than its 188 ps even with the common tree, so the
# AXI registers are aimed 20 ps after the mean and the registers behind the readies 20 ps before it.
# Both stay inside the tiles' own spread at SS (about 40 ps) and within the port skew of 5% of the
# period from their own clock's mean. At FF the AXI registers then come nearer the tiles.
set axi_lag 20.0
set launch_lead 20.0
set aims {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_pin $pin] getName]
    if {$name in $launch_pins} {
      dict set aims $name [expr {-$launch_lead}]
    } elseif {$clock eq "axi_clk"} {
      dict set aims $name $axi_lag
    }
  }
}
proc aim {name} {
  return [expr {[dict exists $::aims $name] ? [dict get $::aims $name] : 0.0}]
}

# Mean latency in ps at SS of the tiles' registers, in one half or both
proc tile_latency {{lanes {0 1}}} {
  sta::worst_slack_cmd max
  set tiles {}
  foreach lane $lanes {
    foreach pin [get_pins u_tile_p*_l$lane/clk] {
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
      lappend tiles [expr {[dict get $corners SS] * 1e12 + $::tile_inside}]
    }
  }
  return [mean $tiles]
}

# Delay buffers
# Each new buffer goes right before the pins that it delays, so the earlier ones stay upstream of them,
# and stands among those pins' cells. A round delays several groups of pins at once and measures what
# each gained at a register or tile pin below it, since the buffers' slew changes the delay of the
# cell that they feed as well. The first buffer in front of a cell at the end of a long wire can add
# as little as 6 ps, because it also sharpens that cell's input slew, while each further buffer of a
# chain adds about the same. Long chains are therefore counted from the delay of a chain buffer, one
# short of the full count, and the rest goes in one buffer at a time. A buffer that leaves its
# registers further from the target than they were comes out again, and those pins are settled.
# The delay cell is the LVT flavour, as are the tree's own buffers and the tiles' trees, so that the
# delay keeps step with the tiles' from SS to FF better than RVT cells would.
# insert_buffer may append a number to the name that it is given, so no buffer is looked up by name.
# A group of pins is a Tcl list, since a plain name with escaped brackets (g_kreg\[1\]) loses its
# backslashes when read as a list. Pins are found with sta::find_pin, since get_pins takes a pattern.
set delay_cell BUFx2_ASAP7_75t_L
set chain_delay 0.0
set settled {}

proc pin_arrival {name} {
  set corners [lindex [dict values [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]] 0]
  return [expr {[dict get $corners SS] * 1e12}]
}

# Buffers for a delay in ps
# Until a chain has been measured, a delay of over 100 ps gets two buffers, which measures one.
proc buffer_count {delay} {
  if {$::chain_delay <= 0} {
    return [expr {$delay > 100.0 ? 2 : $delay > 0 ? 1 : 0}]
  }
  set count [expr {int(floor($delay / $::chain_delay))}]
  if {$count >= 3} {
    return [expr {$count - 1}]
  }
  return [expr {$delay > $::chain_delay / 2 ? 1 : 0}]
}

# Counts by group of pins, each with a reference pin below them, and the target of the references
proc delay_pins {counts {target ""}} {
  sta::worst_slack_cmd max
  set before {}
  dict for {pins order} $counts {
    dict set before $pins [pin_arrival [lindex $order 1]]
  }
  dict for {pins order} $counts {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[$::block findITerm $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[mean $xs] / $::dbu}] [expr {[mean $ys] / $::dbu}]]
    for {set index 0} {$index < [lindex $order 0]} {incr index} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [lmap pin $pins {sta::find_pin $pin}] -location $location \
        -buffer_name clock_delay
    }
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set stages {}
  set buffers 0
  dict for {pins order} $counts {
    lassign $order count reference
    set after [pin_arrival $reference]
    if {$after <= [dict get $before $pins]} {
      error "$count delay buffers before [lindex $pins 0] added nothing at $reference"
    }
    if {$count >= 2} {
      set last [[[[$::block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
      set previous [[[[$last findITerm A] getNet] getFirstOutput] getInst]
      lappend stages [expr {[pin_arrival [$last getName]/A] - [pin_arrival [$previous getName]/A]}]
    }
    incr buffers $count
    set goal [expr {$target eq "" ? "" : $target + [aim $reference]}]
    if {$goal ne "" && abs($after - $goal) > abs([dict get $before $pins] - $goal)} {
      take_back [lindex $pins 0]
      lappend ::settled {*}$pins
      incr buffers -1
    }
  }
  if {[llength $stages]} {
    set ::chain_delay [mean $stages]
  }
  estimate_parasitics -placement
  return $buffers
}

# The newest buffer before a pin comes out again, and its loads go back on its input net
proc take_back {pin} {
  set buffer [[[[$::block findITerm $pin] getNet] getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Halves
# The spines are fed alike, so this step only guards against a later change of the trunk.
for {set step 0} {$step < 10} {incr step} {
  set early [expr {[tile_latency 1] - [tile_latency 0]}]
  puts [format "halves step %d: east %.1f ps after west" $step $early]
  if {abs($early) <= 10.0} {
    break
  }
  set lane [expr {$early > 0 ? 0 : 1}]
  set count [expr {max(1, [buffer_count [expr {abs($early)}]])}]
  delay_pins [dict create [list clock_spine_l$lane/A] [list $count u_tile_p0_l$lane/clk]]
}
if {abs($early) > 10.0} {
  error [format "the halves stay %.1f ps apart" $early]
}

# Points of the top's tree
# Every buffer and clock gate of the top's tree is a point that can take delay at its clock input,
# found from the two buffers at the root downward, with the net that it drives. The tree builder's
# dummy loads (clkload*) drive nothing and are no points.
proc tree_points {} {
  set points {}
  set queue {clock_top_registers clock_top_gates}
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set inst [$::block findInst $name]
    set gate [is_clock_gate $inst]
    set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    dict set points $name [list [expr {$gate ? "CLK" : "A"}] $output]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_clock_gate $load] || [string match BUFx* [[$load getMaster] getName]])} {
        lappend queue [$load getName]
      }
    }
  }
  return $points
}

# Clock latency in ps at SS of every register of the top, by clock pin
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_pin $pin] getName]
      dict set found $name [expr {[dict get $corners SS] * 1e12 - [aim $name]}]
    }
  }
  return $found
}

# Leaf clusters
# The tree builder puts a leaf buffer at the centre of its region rather than of its registers, and
# the mask slices' registers stand in rows along the pair channels. One leaf of a slice spanned 160 um
# and brought its far registers over 200 ps of slew at SS. Every leaf's registers are grouped by 20 um
# squares, and each group gets a buffer of its own at its centre. The one-level gated branches are
# left whole.
set latencies [register_latencies]
set cluster_size [expr {20 * $dbu}]
dict for {name point} [tree_points] {
  if {[string match clock_gated_* $name]} {
    continue
  }
  set groups {}
  foreach iterm [[lindex $point 1] getITerms] {
    if {[dict exists $latencies [$iterm getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [list [expr {$x / $cluster_size}] [expr {$y / $cluster_size}]] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {square iterms} $groups {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
      -location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]] -buffer_name clock_cluster
  }
}

# Long wires of the top's tree
# A gate's tree spans up to 320 um, and the router takes M2 to M4 for much of it, so no load is left
# more than 60 um from its driver. The far loads of a net are taken by direction from the driver (east,
# west, north or south), and each direction gets a repeater 50 um out towards the centre of its loads,
# which then drives them all. The repeaters' own nets are checked in turn.
set reach [expr {60 * $dbu}]
set repeaters 0
set queue [lmap point [dict values [tree_points]] {lindex $point 1}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x0 y0
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set dx [expr {$x - $x0}]
    set dy [expr {$y - $y0}]
    if {abs($dx) + abs($dy) <= $reach} {
      continue
    }
    set direction [expr {abs($dx) >= abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
    dict lappend groups $direction $iterm
  }
  dict for {direction iterms} $groups {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[mean $xs] - $x0}]
    set dy [expr {[mean $ys] - $y0}]
    set share [expr {min(1.0, 50.0 * $dbu / (abs($dx) + abs($dy)))}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
      -location [list [expr {($x0 + $share * $dx) / $dbu}] [expr {($y0 + $share * $dy) / $dbu}]] \
      -buffer_name clock_repeater
    lappend queue [[lindex $iterms 0] getNet]
    if {[incr repeaters] > 1000} {
      error "over 1000 repeaters in the top's tree"
    }
  }
}
puts "top's tree: $repeaters repeaters on long wires"
detailed_placement
estimate_parasitics -placement

# Points with their parents and depth
set points {}
dict for {name point} [tree_points] {
  dict set points $name [lindex $point 0]
}
set parent {}
set children {}
dict for {name pin} $points {
  set above [branch_above [[$block findInst $name] findITerm $pin] $points]
  dict set parent $name $above
  dict lappend children $above $name
}
proc depth {name} {
  set above [dict get $::parent $name]
  return [expr {$above eq "" ? 0 : [depth $above] + 1}]
}
set levels {}
dict for {name pin} $points {
  dict lappend levels [depth $name] $name
}

# Registers of the top under each point
set point_registers {}
foreach register [dict keys [register_latencies]] {
  set above [branch_above [$block findITerm $register] $points]
  if {$above eq ""} {
    error "$register hangs from no point of the top's tree"
  }
  dict lappend point_registers $above $register
}

# Latest register under each point and its latency, from the deepest points up
proc latest_registers {latencies} {
  set latest {}
  foreach level [lsort -integer -decreasing [dict keys $::levels]] {
    foreach name [dict get $::levels $level] {
      set found {}
      if {[dict exists $::point_registers $name]} {
        foreach register [dict get $::point_registers $name] {
          lappend found [list [dict get $latencies $register] $register]
        }
      }
      if {[dict exists $::children $name]} {
        foreach child [dict get $::children $name] {
          if {[dict exists $latest $child]} {
            lappend found [dict get $latest $child]
          }
        }
      }
      if {[llength $found]} {
        dict set latest $name [lindex [lsort -real -index 0 $found] end]
      }
    }
  }
  return $latest
}

# The tiles wait for the latest register of the top
for {set step 0} {$step < 10} {incr step} {
  set late [expr {[tcl::mathfunc::max {*}[dict values [register_latencies]]] - [tile_latency]}]
  puts [format "trunk step %d: latest register of the top %.1f ps after the tiles" $step $late]
  if {$late <= 5.0} {
    break
  }
  set count [expr {max(1, [buffer_count $late])}]
  delay_pins [dict create {clock_trunk_1/A} [list $count u_tile_p0_l0/clk]]
}

# Every point from the root down
# Points are delayed by depth, so that a shared delay is in place before the points under it are
# measured. Each is delayed until its latest register is as near the target as whole buffers allow.
foreach level [lsort -integer [dict keys $levels]] {
  for {set round 0} {$round < 6} {incr round} {
    set target [tile_latency]
    set latest [latest_registers [register_latencies]]
    set counts {}
    foreach name [dict get $levels $level] {
      set pins [list $name/[dict get $points $name]]
      if {![dict exists $latest $name] || [lindex $pins 0] in $settled} {
        continue
      }
      lassign [dict get $latest $name] latency register
      set count [buffer_count [expr {$target - $latency}]]
      if {$count > 0} {
        dict set counts $pins [list $count $register]
      }
    }
    if {![dict size $counts]} {
      break
    }
    puts [format "depth %d round %d: %d points delayed by %d buffers" $level $round [dict size $counts] \
      [delay_pins $counts $target]]
  }
}

# Registers still early by more than half a buffer
# They get buffers of their own, one chain for the registers of one clock net that need the same count.
for {set round 0} {$round < 4} {incr round} {
  set target [tile_latency]
  set groups {}
  dict for {register latency} [register_latencies] {
    set count [buffer_count [expr {$target - $latency}]]
    if {$count > 0 && $register ni $settled} {
      dict lappend groups [list [[[$block findITerm $register] getNet] getName] $count] $register
    }
  }
  set counts {}
  dict for {group registers} $groups {
    dict set counts $registers [list [lindex $group 1] [lindex $registers 0]]
  }
  if {![dict size $counts]} {
    break
  }
  puts [format "registers round %d: %d groups delayed by %d buffers" $round [dict size $counts] \
    [delay_pins $counts $target]]
}

# Spread left by the balance
set target [tile_latency]
set offsets [lmap value [dict values [register_latencies]] {expr {$value - $target}}]
puts [format "top registers %.1f to %.1f ps off their aims about the tiles' mean of %.1f ps, %d delay buffers" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay*]]]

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

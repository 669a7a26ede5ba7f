# Scan enable tree: sinks clustered by location, a buffer per cluster, branches and a trunk to the port

# Settings, each from a Tcl variable of the same name or from the environment in capitals
proc scan_tree_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env([string toupper $name])]} {
    return $::env([string toupper $name])
  }
  return $default
}

# Halves a list of {x y object} nodes along its longer side until every group holds at most limit nodes
# within a half-perimeter of span. Each cut falls at a multiple of the limit, so the groups come out full.
proc scan_tree_split {nodes limit span} {
  set count [llength $nodes]
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $nodes]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [scan_tree_split [lrange $sorted $cut end] $limit $span]]
}

# One buffer at x, y in database units, driving a new net that the given iterms join
# The net takes its own name, because a net and an instance of one name clash in the written netlist.
proc scan_tree_buffer {name master x y loads} {
  set inst [odb::dbInst_create $::scan_tree_block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::scan_tree_block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  lappend ::scan_tree_buffers $inst
  return $inst
}

# Joins a load at x, y to a net driven from from_x, from_y, with repeaters at most one reach apart,
# first along x and then along y
proc scan_tree_link {net from_x from_y load x y} {
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set steps [expr {max(1, ($length + $::scan_tree_reach_dbu - 1) / $::scan_tree_reach_dbu)}]
  for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
    set along [expr {$length * $step / $steps}]
    set run_x [expr {min($along, abs($x - $from_x))}]
    set run_y [expr {$along - $run_x}]
    set repeater [scan_tree_buffer ${::scan_tree_port}_repeater_[incr ::scan_tree_repeaters] \
      $::scan_tree_branch_master [expr {$from_x + ($x >= $from_x ? $run_x : -$run_x)}] \
      [expr {$from_y + ($y >= $from_y ? $run_y : -$run_y)}] [list $load]]
    set load [$repeater findITerm A]
  }
  $load connect $net
}

# Worst slew over the input pins of a net at the chosen corner, in ps
proc scan_tree_worst_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::scan_tree_scenes max 0 3])}]
      }
    }
  }
  return $worst
}

# Settings: cells, sinks per leaf, buffers per branch, spans in um and the slew target in ps
set scan_tree_port [scan_tree_setting scan_tree_port scan_en]
set scan_tree_leaf_cell [scan_tree_setting scan_tree_leaf_cell BUFx4_ASAP7_75t_R]
set scan_tree_branch_cell [scan_tree_setting scan_tree_branch_cell BUFx8_ASAP7_75t_R]
set scan_tree_sizes [scan_tree_setting scan_tree_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}]
set scan_tree_cluster [scan_tree_setting scan_tree_cluster 24]
set scan_tree_fanout [scan_tree_setting scan_tree_fanout 6]
set scan_tree_span [scan_tree_setting scan_tree_span 25]
set scan_tree_reach [scan_tree_setting scan_tree_reach 60]
# The target is taken on placement estimates. Routed, the tile's scan enable nets came out at up to 2.3
# times their estimate (437 ps against 190 ps on one leaf), so 90 ps here leaves about 200 ps after routing.
set scan_tree_target [scan_tree_setting scan_tree_target 90]
set scan_tree_corner [scan_tree_setting scan_tree_corner SS]

set scan_tree_start [clock milliseconds]
set scan_tree_block [ord::get_db_block]
set dbu [$scan_tree_block getDbUnitsPerMicron]
set scan_tree_scenes [sta::find_scenes $scan_tree_corner]
set port [$scan_tree_block findBTerm $scan_tree_port]
if {$port eq "NULL"} {
  error "scan enable tree: no port $scan_tree_port"
}
set port_net [$port getNet]

# Sinks behind the present buffers
# Every buffer in the port's fanout is taken out, those of port and design repair as well as those of an
# earlier run of this script, and the pins that they fed become the sinks.
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[llength [$net getBTerms]] > ($net eq $port_net)} {
    error "scan enable tree: [$net getName] reaches a port other than $scan_tree_port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend sinks $iterm
    }
  }
}
if {![llength $sinks]} {
  error "scan enable tree: $scan_tree_port has no sinks"
}

# Slew before, with the case analysis of the session put back afterwards
set case_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_tree_port]]]
unset_case_analysis [get_ports $scan_tree_port]
estimate_parasitics -placement
set slew_before 0.0
foreach net_name [lsort -unique [lmap iterm $sinks {[$iterm getNet] getName}]] {
  set slew_before [expr {max($slew_before, [scan_tree_worst_slew $net_name])}]
}

# Old tree out
# A tree of an earlier run is dont_touch, and odb refuses to disconnect anything from it (ODB-0372).
foreach object [list $port_net {*}$old_nets {*}$old_buffers] {
  $object setDoNotTouch 0
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Leaf buffers
# Each cluster's buffer stands on the sink nearest the cluster's centre, so that it lands in a row of
# cells and not on a macro, such as a tile in the top.
set nodes {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend nodes [list $x $y $iterm]
}
set scan_tree_buffers {}
set scan_tree_repeaters 0
set scan_tree_reach_dbu [expr {round($scan_tree_reach * $dbu)}]
set scan_tree_branch_master [[ord::get_db] findMaster $scan_tree_branch_cell]
set master [[ord::get_db] findMaster $scan_tree_leaf_cell]
set next {}
set index 0
foreach group [scan_tree_split $nodes $scan_tree_cluster [expr {round($scan_tree_span * $dbu)}]] {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
  set site [list $centre_x $centre_y]
  set nearest ""
  foreach node $group {
    lassign $node x y iterm
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {[[[$iterm getInst] getMaster] getType] eq "CORE" && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
      set site [list $x $y]
    }
  }
  set inst [scan_tree_buffer ${scan_tree_port}_leaf_[incr index] $master {*}$site [lmap node $group {lindex $node 2}]]
  lappend next [list {*}$site $inst]
}
set nodes $next

# Branches
# Each branch buffer stands at the centre of the buffers that it drives, and a branch longer than the
# reach gets repeaters.
set levels 1
while {[llength $nodes] > 1} {
  incr levels
  set next {}
  set index 0
  foreach group [scan_tree_split $nodes $scan_tree_fanout [expr {1 << 40}]] {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
    set inst [scan_tree_buffer ${scan_tree_port}_branch_${levels}_[incr index] $scan_tree_branch_master \
      $centre_x $centre_y {}]
    foreach node $group {
      lassign $node x y child
      scan_tree_link [[$inst findITerm Y] getNet] $centre_x $centre_y [$child findITerm A] $x $y
    }
    lappend next [list $centre_x $centre_y $inst]
  }
  set nodes $next
}

# Trunk
# The root stands at the port, as its input buffer.
lassign [lindex $nodes 0] top_x top_y top
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set root [scan_tree_buffer ${scan_tree_port}_root $scan_tree_branch_master $port_x $port_y {}]
scan_tree_link [[$root findITerm Y] getNet] $port_x $port_y [$top findITerm A] $top_x $top_y
[$root findITerm A] connect $port_net
global_connect

# Sizes
# Every buffer whose loads see more slew than the target goes one size up, until none does or the
# largest size is reached. Upsizing a leaf loads its branch more, so the tree is measured again each time.
set tree_nets [lmap inst $scan_tree_buffers {[[$inst findITerm Y] getNet] getName}]
for {set round 0} {$round < [llength $scan_tree_sizes]} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $scan_tree_buffers net_name $tree_nets {
    if {[scan_tree_worst_slew $net_name] <= $scan_tree_target} {
      continue
    }
    set position [lsearch -exact $scan_tree_sizes [[$inst getMaster] getName]]
    if {$position >= 0 && $position < [llength $scan_tree_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $scan_tree_sizes [expr {$position + 1}]]]
      incr resized
    }
  }
  if {!$resized} {
    break
  }
}

# Legal sites
detailed_placement

# Protection from later repair
# Repair and hold fixing leave dont_touch nets and cells alone. Note that no pin can join a dont_touch
# net afterwards (ODB-0373), so the tree is built after any step that adds scan-enabled cells.
set_dont_touch [get_nets [list [$port_net getName] {*}$tree_nets]]
set_dont_touch [get_cells [lmap inst $scan_tree_buffers {$inst getName}]]

# Slew after, on the legal placement
estimate_parasitics -placement
set slew_after 0.0
foreach net_name [lsort -unique [lmap iterm $sinks {[$iterm getNet] getName}]] {
  set slew_after [expr {max($slew_after, [scan_tree_worst_slew $net_name])}]
}
set tree_slew 0.0
foreach net_name [list [$port_net getName] {*}$tree_nets] {
  set tree_slew [expr {max($tree_slew, [scan_tree_worst_slew $net_name])}]
}
sta::redirect_string_begin
foreach net_name [list [$port_net getName] {*}$tree_nets] {
  report_check_types -max_slew -max_capacitance -net $net_name -scenes $scan_tree_corner -violators
}
set violations [sta::redirect_string_end]
if {$case_value ne "X"} {
  set_case_analysis $case_value [get_ports $scan_tree_port]
}

# Summary
set cells [dict create]
foreach inst $scan_tree_buffers {
  dict incr cells [[$inst getMaster] getName]
}
puts [format "scan enable tree on %s: %d sinks, %d old buffers removed, %d added (%d levels, %d leaves, %d repeaters, a root)" \
  $scan_tree_port [llength $sinks] [llength $old_buffers] [llength $scan_tree_buffers] $levels \
  [llength [lsearch -all [lmap inst $scan_tree_buffers {$inst getName}] ${scan_tree_port}_leaf_*]] $scan_tree_repeaters]
puts "scan enable tree cells: [lsort -stride 2 -index 0 $cells]"
puts [format "scan enable tree at %s: worst sink slew %.1f ps before, %.1f ps after, %.1f ps in the tree, target %s ps, %.1f s" \
  $scan_tree_corner $slew_before $slew_after $tree_slew $scan_tree_target \
  [expr {([clock milliseconds] - $scan_tree_start) / 1000.0}]]
if {[string match *VIOLATED* $violations]} {
  puts $violations
  error "scan enable tree: slew or capacitance over the kit's limit at $scan_tree_corner"
}

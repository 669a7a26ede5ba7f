# Cluster repairs on the routed database: a clock ECO, hold at both corners, and the top's metal off the
# tiles' own
# The hold stage on the global route left -3.4 ps at FF in release1, and the detailed route took that to
# -14.4 ps on 575 endpoints, the register file's operands into the tiles whose clock pins the detailed
# route made later than the estimate. These sessions repair on the route's own extraction.
# Hold buffers are placed with every other cell held, and only the nets whose pins changed are routed
# again. The global router cannot take up the routed database (it reads the route's segments back only
# on the hold stage's database, GRT-0263 on this one), so the changed nets get route guides here: a new
# net takes the guides of the net that its buffer splits, every pin gets the guide cells around it, and a
# pin apart from the others is bridged to the nearest guide.
# Clock gates that the clock stage moved far from their scan-enable leaf move to a nearer leaf.
# Nets listed by the tile-edge check (flow/cluster/tile_edges.py) touch a tile's own metal inside the
# tile: their wiring is taken off, and an obstruction over the track in the tile's pin band keeps the new
# route out of it.
# The stage runs in three sessions of one corner each (CLUSTER_HOLD_PHASE), since with both corners loaded
# the AXI clock, generated at its gate, takes the slow corner's latency at the fast corner too
# (runs/cluster_repair2.rst):
# - measure (FF): the clock figures at FF for the clock ECO (flow/cluster/clock_eco.tcl);
# - slow (SS): the record of every net's pins and cell's place, the scan-enable re-home, the clock ECO,
#   slew at SS, and hold at SS, into a database of its own (release3 left -1.9 ps of hold at SS on a
#   scan path into core_rst, which a repair at FF alone does not see);
# - fast (FF): hold at FF, then the changed nets routed again, written, and extracted (release3's repair
#   left +3.0 ps on its estimates and -4.84 ps once routed; release4's left +1.63 ps once routed).
source flow/common.tcl
source flow/cluster/report.tcl
source flow/cluster/clock_eco.tcl
source flow/cluster/repair_nets.tcl
set reports $::env(CLUSTER_REPORTS)
set phase $::env(CLUSTER_HOLD_PHASE)
set record $::env(CLUSTER_DIR)/7_1_record.txt
if {$phase ni {measure slow fast}} {
  error "route_hold: unknown phase $phase"
}
read_db [expr {$phase eq "fast" ? $::env(CLUSTER_HOLD_SLOW_DB) : $::env(CLUSTER_INPUT)}]
if {$phase eq "slow"} {
  read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
} else {
  read_liberty -corner FF $::env(CLUSTER_TILE_FAST_LIB)
}
kit_settings
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Each net's pins, and each cell's place
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# Scan-enable sinks far from their leaf
# The scan-enable tree is built at placement, on the sinks' places then. The clock stage moves clock gates
# to their registers afterwards: in release2 the reader-4 mask gate stood 172 um (Manhattan) from its leaf
# buffer, the only sink of 25 so far out, and its SE pin reached 342 ps of slew at SS (limit 320). A sink
# more than the tree's reach (60 um) from its leaf moves to the nearest leaf of the tree, if that one is
# within the reach; both nets are then routed again with the other changed nets. On release2's routed
# database this moved 14 clock gates' SE pins, which stood 75 to 172 um from their leaves, to leaves 4 to
# 31 um away.
proc scan_enable_rehome {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_en_leaf_[0-9]+$} [$inst getName]]} {
      set output [$inst findITerm Y]
      lassign [$output getAvgXY] found x y
      if {!$found || [$output getNet] eq "NULL"} {
        error "route_hold: scan-enable leaf [$inst getName] has no placed output on a net"
      }
      lappend leaves [list $x $y [$output getNet]]
    }
  }
  if {![llength $leaves]} {
    error "route_hold: no leaf buffers of the scan-enable tree found"
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf lx ly net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {abs($x - $lx) + abs($y - $ly) <= $reach} {
        continue
      }
      set best ""
      set best_distance inf
      foreach other $leaves {
        lassign $other ox oy other_net
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $other_net
        }
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best_distance > $reach} {
        puts "route_hold: scan-enable sink $name stands [expr {(abs($x - $lx) + abs($y - $ly)) / $dbu}] um from its leaf, with no leaf within reach"
        continue
      }
      # odb refuses to change the connections of a dont_touch net (ODB-0372, ODB-0373).
      set held [list [$net isDoNotTouch] [$best isDoNotTouch]]
      $net setDoNotTouch 0
      $best setDoNotTouch 0
      $iterm disconnect
      $iterm connect $best
      $net setDoNotTouch [lindex $held 0]
      $best setDoNotTouch [lindex $held 1]
      puts "route_hold: scan-enable sink $name moved from [$net getName] ([expr {(abs($x - $lx) + abs($y - $ly)) / $dbu}] um) to [$best getName] ([expr {$best_distance / $dbu}] um)"
      incr moved
    }
  }
  # A leaf left with no sinks comes out with its net, and its branch net loses the pin: the router stops on
  # a driver with nothing to route to (DRT-0222 on scan_en_leaf_80, whose three gates all moved).
  foreach leaf $leaves {
    set net [lindex $leaf 2]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks} {
      continue
    }
    set inst [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set branch [[$inst findITerm A] getNet]
    set held [$branch isDoNotTouch]
    foreach object [list $branch $net $inst] {
      $object setDoNotTouch 0
    }
    puts "route_hold: scan-enable leaf [$inst getName] left with no sinks, taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $branch setDoNotTouch $held
  }
  return $moved
}

# The slow session's changes to the netlist before the timing graph is built: a session that took the
# scan-enable leaf out after it had timed the design crashed in its next timing update.
if {$phase eq "slow"} {
  # Fill comes out, to be placed again after the route.
  remove_fillers
  set channel [open $record w]
  puts $channel [list [net_pins $block] [cell_places $block]]
  close $channel
  puts "route_hold: [scan_enable_rehome $block 60] scan-enable sinks moved to a nearer leaf"
}

set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
# The route's extraction; in the fast session the nets that the slow session changed have none.
read_spef [file rootname $::env(CLUSTER_INPUT)].spef
read_constraints_again
if {$phase eq "measure"} {
  clock_eco_measure $reports/7_1_clock_FF.txt $::env(CLUSTER_TILE_FAST_LIB)
  exit
}
puts "route_hold: $phase session, before its repair"
report_worst_slack -min
report_tns -min

if {$phase eq "slow"} {
  report_worst_slack -max
  clock_eco_apply $reports/7_1_clock_FF.txt $::env(CLUSTER_TILE_LIB) $reports/7_1_clock_eco.txt
  puts "route_hold: after the clock ECO"
  report_worst_slack -max
  report_worst_slack -min

  # Slew at SS on the route's extraction
  # Release3's sign-off found 10 pins over the 320 ps limit at SS after the ECO (worst place24640/A at
  # 349.7 ps, a BUFx6f driving 170 um of a pair channel; then the tile inputs of pipe 3, each fed by a
  # BUFx2 port buffer at the south edge over about 100 um, and two of pipe 3's result outputs), all under
  # 320 ps on the global route, where the slew session repairs at 256 ps. Here the nets with a pin over
  # 300 ps on the route's own extraction are repaired to 280 ps, every other net held, and the buffers
  # that drive an output port over the limit take the strongest buffer of their flavour, since the
  # repair leaves port nets as they are (runs/cluster_repair2.rst). Their nets are routed again with the
  # hold buffers' in the fast session.
  set_max_transition 300 [current_design]
  report_check_types -max_slew -violators > $reports/7_1_slew_before.rpt
  set targets [slew_nets $reports/7_1_slew_before.rpt]
  puts "route_hold: [llength $targets] nets with a pin over 300 ps at SS"
  # The pair paths (the broadcast element and the shift counts between a pair's tiles) are left to the
  # slew session on the global route unless a pin is over the limit itself: in release4 this repair took
  # the element's net into u_tile_p2_l1/bcast_own[64], at 301.5 ps, to 280 ps with a buffer, and the
  # element reached that pin 46 ps later (flat setup at the pin -62.8 ps, against -21.6 in release3b).
  set_max_transition 320 [current_design]
  report_check_types -max_slew -violators > $reports/7_1_slew_over.rpt
  set over [slew_nets $reports/7_1_slew_over.rpt]
  set pair_nets [pair_path_nets]
  set kept {}
  foreach name $targets {
    if {$name in $pair_nets && $name ni $over} {
      lappend kept $name
    }
  }
  set targets [lmap name $targets {expr {$name in $kept ? [continue] : $name}}]
  puts "route_hold: [llength $kept] of them on the pair paths and under 320 ps left as they are"
  repair_only $targets 280
  set upsized 0
  foreach name $targets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![$inst isDoNotTouch]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
        incr upsized
      }
    }
  }
  puts "route_hold: $upsized output-port buffers upsized"
  set_max_transition 320 [current_design]
  report_check_types -max_slew -violators > $reports/7_1_slew_repaired.rpt
  puts "route_hold: after the slew repair"
  report_worst_slack -max

  # Hold at SS; scan enable is free, as in the earlier hold stages, so that the shift paths are repaired too.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 3 -max_buffer_percent 10
  set_case_analysis 0 [get_ports scan_en]
  puts "route_hold: after hold at SS"
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(CLUSTER_HOLD_SLOW_DB)
  exit
}

# Fast session: the record of the slow session
set channel [open $record]
lassign [read $channel] pins_before places_before
close $channel

# Hold repair at FF
# Scan enable is free, as in the earlier hold stages, so that the shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move: the others are locked while the buffers are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $places_before $name] end] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets whose pins changed, or whose cells moved or changed, lose their wiring.
set places_after [cell_places $block]
set pins_after [net_pins $block]
set moved [dict create]
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set touched {}
set new {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    lappend new $net
    lappend touched $net
    continue
  }
  set changed [expr {[dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}

# Tile-edge contacts: the wiring comes off, and the track is obstructed in the tile's pin band.
set contacts {}
if {[info exists ::env(CLUSTER_TILE_CONTACTS)] && [file size $::env(CLUSTER_TILE_CONTACTS)]} {
  set channel [open $::env(CLUSTER_TILE_CONTACTS)]
  foreach line [split [string trim [read $channel]] \n] {
    # Split on blanks, not read as a list, which would take the escapes out of the DEF's names
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
      error "route_hold: unread line of the tile-edge list: $line"
    }
    lassign $fields name layer_name x1 y1 x2 y2 tile_name other
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    set tile [$block findInst $tile_name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $tile eq "NULL" || $layer eq "NULL"} {
      error "route_hold: the tile-edge list names $name, $tile_name or $layer_name, which the database lacks"
    }
    set box [$tile getBBox]
    # The band along the tile's nearer edge: twice the pin depth, as the check reads it
    set band 384
    if {$y1 - [$box yMin] < [$box yMax] - $y2} {
      set oy1 [$box yMin]
      set oy2 [expr {[$box yMin] + $band}]
    } else {
      set oy1 [expr {[$box yMax] - $band}]
      set oy2 [$box yMax]
    }
    set obstruction [odb::dbObstruction_create $block $layer $x1 $oy1 $x2 $oy2]
    $obstruction setEffectiveWidth [$layer getWidth]
    if {$net ni $touched} {
      lappend touched $net
    }
    lappend contacts $name
  }
  close $channel
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_hold: [dict size $moved] kept cells moved or changed, [llength $touched] nets to route again,\
  [llength $new] of them new, [llength [lsort -unique $contacts]] for tile-edge contacts"

# Route guides of the changed nets, worked out as in the trial second round (route_repair.tcl): each
# pin's guide cells around its own shape, not its cell's outline (a tile pin had the whole tile on M2
# to M4), a pin apart from its net's guides joined by a path one guide cell wide, not a bounding box,
# and a guard on the largest guide. With the first version, the round after release3's clock ECO
# passed 41 GB in the detailed router's guide preparation and was stopped by the kernel.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]
proc gcell_box {x1 y1 x2 y2 margin} {
  global pitch_x pitch_y die
  set gx1 [expr {max([$die xMin], (int($x1 / $pitch_x) - $margin) * $pitch_x)}]
  set gy1 [expr {max([$die yMin], (int($y1 / $pitch_y) - $margin) * $pitch_y)}]
  set gx2 [expr {min([$die xMax], (int($x2 / $pitch_x) + 1 + $margin) * $pitch_x)}]
  set gy2 [expr {min([$die yMax], (int($y2 / $pitch_y) + 1 + $margin) * $pitch_y)}]
  return [list $gx1 $gy1 $gx2 $gy2]
}
# The guide cells of pins and bridges stand on every routing layer of the top (M2 to M7), so that they
# join the guides of the net's route on whatever layer those are: on M2 to M4 alone, the detailed router
# found 15 nets whose pin guides met their route's M6 and M7 guides only across M5 (DRT-0218).
set guide_layers {}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  lappend guide_layers [$tech findLayer $layer_name]
}
proc add_guides {net box} {
  global guide_layers
  lassign $box x1 y1 x2 y2
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# The net that a new net's buffer splits
proc origin_net {net pins_before} {
  set seen {}
  while {![dict exists $pins_before [$net getName]]} {
    if {$net in $seen} {
      return NULL
    }
    lappend seen $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net $input
  }
  return $net
}

# Guides are worked out for every changed net first and made after, so that a new net copies only the
# route's own guides of the net that its buffer splits. A pin whose guide cells touch none of its net's
# guides is joined to the nearest by a path one guide cell wide, along its row and then the guide's
# column: a bounding box there reached 82 x 84 um on three layers, which copies carried into hundreds of
# nets until the detailed router passed 39 GB.
set copied 0
set bridged 0
set plans {}
foreach net $touched {
  set plan {}
  set boxes {}
  set source $net
  if {$net in $new} {
    set source [origin_net $net $pins_before]
  }
  if {$source ne "NULL"} {
    foreach guide [$source getGuides] {
      set rect [$guide getBox]
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend boxes $box
      if {$source ne $net} {
        lappend plan [list copy [$guide getLayer] [$guide getViaLayer] $box]
        incr copied
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getBBox]
  }
  foreach rect $terminals {
    set box [gcell_box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 1]
    set joined 0
    set nearest ""
    set distance inf
    foreach other $boxes {
      if {[overlaps $box $other]} {
        set joined 1
        break
      }
      lassign $other ox1 oy1 ox2 oy2
      set d [expr {max(0, $ox1 - [lindex $box 2], [lindex $box 0] - $ox2) + max(0, $oy1 - [lindex $box 3], [lindex $box 1] - $oy2)}]
      if {$d < $distance} {
        set distance $d
        set nearest $other
      }
    }
    lappend plan [list cells $box]
    if {!$joined && $nearest ne ""} {
      lassign $box bx1 by1 bx2 by2
      lassign $nearest ox1 oy1 ox2 oy2
      set cx [expr {($bx1 + $bx2) / 2}]
      set cy [expr {($by1 + $by2) / 2}]
      set tx [expr {min(max($cx, $ox1), $ox2 - 1)}]
      set ty [expr {min(max($cy, $oy1), $oy2 - 1)}]
      lappend plan [list cells [gcell_box [expr {min($cx, $tx)}] $cy [expr {max($cx, $tx)}] $cy 0]]
      lappend plan [list cells [gcell_box $tx [expr {min($cy, $ty)}] $tx [expr {max($cy, $ty)}] 0]]
      incr bridged
    }
    lappend boxes $box
  }
  lappend plans $net $plan
}
set largest 0
foreach {net plan} $plans {
  foreach item $plan {
    if {[lindex $item 0] eq "copy"} {
      lassign $item kind layer via_layer box
      lassign $box x1 y1 x2 y2
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    } else {
      set box [lindex $item 1]
      lassign $box x1 y1 x2 y2
      set largest [expr {max($largest, double($x2 - $x1) * ($y2 - $y1) / 1e6)}]
      add_guides $net $box
    }
  }
}
puts "route_hold: largest guide added [format %.1f $largest] um2"
if {$largest > 400} {
  error "route_hold: a guide of [format %.1f $largest] um2 was added, more than a path of guide cells across the die"
}
puts "route_hold: $copied guides copied from the nets that the buffers split, $bridged pins bridged"
global_connect

# Every signal net needs guides for the detailed router
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "route_hold: $unguided signal nets have no route guides"
}

# Detailed route of the changed nets, at the route stage's thread count
# The router rips up nets in the windows of its faults, and on release run 6's and 7's routes it then
# found a tile pin of u_tile_p1_l0 without an access point (DRT-1231) and stopped. The router plans
# access only for the pins of nets that it routes, so the net on each pin that it names loses its
# wiring too, and the route starts again, up to four times. After that every signal net's wiring comes
# off, and the whole top is routed again on its guides.
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7
proc route_changed {} {
  utl::teeStringBegin
  set stopped [catch {detailed_route -droute_end_iter $::env(CLUSTER_ROUTE_PASSES) \
    -output_drc $::reports/7_1_route_drc.rpt -drc_report_iter_step 4 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$stopped && ![string match *DRT-1231* $message]} {
    error $message
  }
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
  if {$stopped && ![llength $pins]} {
    error "route_hold: the route stopped with DRT-1231, and its log names no pin"
  }
  return [expr {$stopped ? $pins : {}}]
}

set access_nets {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  set pins [route_changed]
  set nets {}
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || $net in $access_nets} {
      puts "route_hold: route $attempt stopped at pin $pin, whose net is unknown or was routed again already"
      set nets {}
      break
    }
    lappend nets $net
    puts "route_hold: route $attempt stopped at pin $pin without an access point; net [$net getName] routed again too"
  }
  if {![llength $nets]} {
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend access_nets $net
  }
}
if {[llength $pins]} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts "route_hold: the route stopped on pins without an access point; $unwired nets routed again from their guides"
  detailed_route -droute_end_iter $::env(CLUSTER_ROUTE_PASSES) \
    -output_drc $reports/7_1_route_drc.rpt -drc_report_iter_step 4 -verbose 1
}
set_thread_count 4

# Fill as in the route stage
set fillers {}
foreach vt $::kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# No net may be left without wiring
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired} {
  error "route_hold: $unwired signal nets have no wiring after the detailed route"
}


# The database and its DEF are written before the extraction: the extractor orders each net's wires
# again for its own use, and a database written after it lost the router's patches (on release3's
# routed top, 34,800 of 46,910 nets wrote other shapes, the M2 patches among them missing), which
# sign-off's DRC read as 22,395 V1 enclosures and 2,646 corner spacings on M2 and M3 (release4). For the
# same reason no second hold round follows in this session: it would route and write on those wires.
write_db $::env(CLUSTER_OUTPUT)
write_def [file rootname $::env(CLUSTER_OUTPUT)].def

# Hold at FF on the new extraction
set spef [file rootname $::env(CLUSTER_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints_again
report_checks -path_delay min -group_path_count 5 > $reports/7_1_hold.rpt
puts "route_hold: after the repair"
report_worst_slack -min
report_tns -min

# Cluster repairs on the routed database, second round: slew at SS, the pair paths between a pair's
# tiles, and hold at FF again, on the first round's database (7_1)
# A trial, outside the chain to GDS (make cluster-route-repair): its runs stopped in the detailed route's
# third pass on a tile pin without an access point (DRT-1231), see runs/cluster_repair2.rst.
# Figures of release2 (7_1 and the ECO), read before this stage was written:
# - 37 pins over the 320 ps slew limit at SS, 19 of them pipe 3's result outputs, whose port buffers
#   (BUFx2 and BUFx3) drive about 127 um of wire (rf_p3_res[107]: 537 ps);
# - flat timing over both levels fails on the paths between a pair's tiles, which the top's sign-off
#   on the tile's model does not see: the broadcast element into the lane-1 tiles (-90.2 ps; a BUFx2
#   drives 33 fF at 267 ps of slew, the next BUFx3 then takes 149 ps, and 298 ps at the tile pin makes
#   the tile's input hold buffer take 172 ps) and the shift counts (-62.8 ps; the tile's BUFx2 output
#   drives 33 fF, 108 ps and 202 ps of slew, where the tile was closed with an output load of 4 fF);
# - hold -0.82 ps at FF on one scan path.
# The slew repair works only on the nets over the limit and on the nets of the pair paths, with every
# other net held (dont_touch), so that the change stays small: a round with a repair over the whole
# design and a 6 ps hold margin (2,627 nets) did not route. On the pair paths the slew limit of this
# session is 200 ps: the stages of the failing flat paths stand at 202 to 298 ps, where each costs
# 50 to 130 ps more than at the slews that the tile was closed with. At 150 ps the repair took 1,151
# buffers on 891 of the pair paths' 2,358 nets, more than a round on the routed database has routed.
# The stage runs in two sessions, one corner each (CLUSTER_REPAIR_PHASE): with both corners loaded, the
# AXI clock, generated at its gate, took the slow corner's latency up to the gate at the fast corner too,
# and hold read -252.9 ps on the AXI outputs where sign-off reads none. The slew session (SS) writes its
# database and the nets' pins and cells' places from before its repair; the route session (FF) repairs
# hold on that database, and everything after counts its changes from that record.
# The rest is the first round's method: new and resized cells are legalised with the others locked, the
# changed nets lose their wiring and get guides (a new net copies the guides of the net that its buffer
# splits, each pin gets the guide cells around its own shape, a pin apart from its net's guides is joined
# by a path one guide cell wide, and a guard stops the stage above 400 um2 of guide), and the detailed
# router routes them again.
source flow/common.tcl
source flow/cluster/report.tcl
source flow/cluster/repair_nets.tcl
set reports $::env(CLUSTER_REPORTS)
set phase $::env(CLUSTER_REPAIR_PHASE)
set record $::env(CLUSTER_REPAIR_RECORD)
if {$phase eq "slew"} {
  read_db $::env(CLUSTER_INPUT)
  read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
} else {
  read_db $::env(CLUSTER_REPAIR_SLEW_DB)
  read_liberty -corner FF $::env(CLUSTER_TILE_FAST_LIB)
}
kit_settings
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
# The route's extraction; in the route session the nets that the slew session changed have none.
read_spef [file rootname $::env(CLUSTER_INPUT)].spef
read_constraints_again
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "route_repair: $phase session, before its repair"
if {$phase eq "slew"} {
  report_worst_slack -max
  report_tns -max
  report_check_types -max_slew -violators > $reports/7_2_slew_before.rpt
} else {
  report_worst_slack -min
  report_tns -min
}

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

if {$phase eq "slew"} {
# Fill comes out, to be placed again after the route.
remove_fillers
set pins_before [net_pins $block]
set places_before [cell_places $block]
set channel [open $record w]
puts $channel [list $pins_before $places_before]
close $channel

# Nets of this repair: the nets over the slew limit at SS, and the pair paths (flow/cluster/repair_nets.tcl)
set targets [slew_nets $reports/7_2_slew_before.rpt]
set pair_nets [pair_path_nets]
puts "route_repair: [llength $targets] nets over the slew limit, [llength $pair_nets] nets on the\
  pair paths"

# The specification's limit on the nets over it, with a 10% margin for the new wires' detours
repair_only $targets 288
# The pair paths at 200 ps
repair_only $pair_nets 200

# The repair leaves the nets into output ports as they were: pipe 3's result outputs kept their BUFx3
# port buffers, whose wires (up to about 220 um, down the channel between the halves on M2 and M3) make
# the slew. Their buffers take the strongest buffer of their flavour, which in a trial on release2's
# database took rf_p3_res[87] from 404 to 270 ps at SS (rf_p3_res[107], with the longest wire, only
# from 537 to 469 ps).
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
puts "route_repair: $upsized port buffers upsized"
set_max_transition 320 [current_design]
report_check_types -max_slew -violators > $reports/7_2_slew_repaired.rpt
report_worst_slack -max
report_tns -max
write_db $::env(CLUSTER_REPAIR_SLEW_DB)
exit
}

# Route session: the record of the slew session
set channel [open $record]
lassign [read $channel] pins_before places_before
close $channel

# Hold at FF
# Scan enable is free, as in the earlier hold stages, so that the shift paths are repaired too. The
# first round's 3 ps margin left one scan path at -0.82 ps once its nets were routed; a 6 ps margin over
# the whole design made 1,304 buffers in a round that did not route, so this round keeps 3 ps and adds
# only what the first round's route and this round's slew repair leave.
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
      error "route_repair: unread line of the tile-edge list: $line"
    }
    lassign $fields name layer_name x1 y1 x2 y2 tile_name other
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    set tile [$block findInst $tile_name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $tile eq "NULL" || $layer eq "NULL"} {
      error "route_repair: the tile-edge list names $name, $tile_name or $layer_name, which the database lacks"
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

# Nets that the detailed router ripped up in a window of the changed nets and then found a pin of without
# an access point (DRT-1231), which stopped an earlier run of this stage: their wiring comes off too, so
# that the router plans their access with the rest (list in flow/cluster/route_repair_access.txt).
set access_nets 0
set channel [open $::env(CLUSTER_REPAIR_ACCESS)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    # A flattened bus net keeps its brackets escaped in the database.
    set net [$block findNet [string map {[ \\[ ] \\]} $line]]
  }
  if {$net eq "NULL"} {
    error "route_repair: the access list names $line, which the database lacks"
  }
  if {$net ni $touched} {
    lappend touched $net
  }
  incr access_nets
}
close $channel

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_repair: [dict size $moved] kept cells moved or resized, [llength $touched] nets to route again,\
  [llength $new] of them new, [llength [lsort -unique $contacts]] for tile-edge contacts, $access_nets from the\
  access list"

# Route guides of the changed nets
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
puts "route_repair: largest guide added [format %.1f $largest] um2"
if {$largest > 400} {
  error "route_repair: a guide of [format %.1f $largest] um2 was added, more than a path of guide cells across the die"
}
puts "route_repair: $copied guides copied from the nets that the buffers split, $bridged pins bridged"

# Nets on tile pins under the changed nets' guides on M4 and M5, the layers of the tiles' pins and of
# their access, are routed again with them. The detailed router rips up nets in the windows of its faults
# and, on a routed database, found a ripped-up net's tile pin without an access point (DRT-1231), which
# stopped two runs of this stage in its third pass: first at u_tile_p1_l0/fwd_out[335], then, with that
# net routed again too, at fwd_out[336]. Those nets keep the guides of the top's global route.
set windows [dict create]
foreach net $touched {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M4 M5}} {
      continue
    }
    set rect [$guide getBox]
    for {set gx [expr {int([$rect xMin] / $pitch_x)}]} {$gx <= int(([$rect xMax] - 1) / $pitch_x)} {incr gx} {
      for {set gy [expr {int([$rect yMin] / $pitch_y)}]} {$gy <= int(([$rect yMax] - 1) / $pitch_y)} {incr gy} {
        dict set windows $gx,$gy 1
      }
    }
  }
}
set tile_pin_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} {
      continue
    }
    set rect [$iterm getBBox]
    set gx [expr {int(([$rect xMin] + [$rect xMax]) / 2 / $pitch_x)}]
    set gy [expr {int(([$rect yMin] + [$rect yMax]) / 2 / $pitch_y)}]
    if {[dict exists $windows $gx,$gy]} {
      if {![llength [$net getGuides]]} {
        error "route_repair: [$net getName] on a tile pin under the changed nets has no guides"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $net
      incr tile_pin_nets
    }
  }
}
puts "route_repair: $tile_pin_nets nets on tile pins under the changed nets' guides routed again with them"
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
  error "route_repair: $unguided signal nets have no route guides"
}

# Detailed route of the changed nets, at the route stage's thread count
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(CLUSTER_ROUTE_PASSES) \
  -output_drc $reports/7_2_route_drc.rpt -drc_report_iter_step 4 -verbose 1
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
  error "route_repair: $unwired signal nets have no wiring after the detailed route"
}
write_db $::env(CLUSTER_OUTPUT)
write_def [file rootname $::env(CLUSTER_OUTPUT)].def

# Hold at FF on the new extraction
set spef [file rootname $::env(CLUSTER_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints_again
report_checks -path_delay min -group_path_count 5 > $reports/7_2_hold.rpt
puts "route_repair: after the repair (setup and slew at SS follow in the ECO stage's reports)"
report_worst_slack -min
report_tns -min

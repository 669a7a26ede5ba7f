# Tile clock tree: trunk and taps by script, clock gate copies by placement, gated trees by the builder

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set segments 8
set segment_width [expr {[$core dx] / $segments}]

proc segment_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::core xMin]}]
  return [expr {min($::segments - 1, $x / $::segment_width)}]
}

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set clock [$block findNet clk]
set clock_loads {}
foreach iterm [$clock getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend clock_loads $iterm
  }
}

# Trunk
# Each level doubles the buffers and halves their spacing, so every tap is reached through the same
# cells and the same length of wire: a root at the clock pin's x, then 2, 4 and 8 buffers, the last
# at the segment centres. They start in the middle row, and legalisation moves them by a few sites.
# The taps are one size up from the trunk because their loads differ by a third between segments.
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set rows [$block getRows]
set trunk_y [lindex [[lindex $rows [expr {[llength $rows] / 2}]] getOrigin] 1]
set drivers [list $clock]
for {set level 0} {(1 << $level) <= $segments} {incr level} {
  set count [expr {1 << $level}]
  set master [expr {$count == $segments ? $tap_buffer : $trunk_buffer}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master clkbuf_trunk_${level}_$index]
    set x [expr {[$core xMin] + (2 * $index + 1) * [$core dx] / (2 * $count) - [$master getWidth] / 2}]
    $inst setLocation $x $trunk_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [lindex $drivers [expr {$index / 2}]]
    set net [odb::dbNet_create $block clknet_trunk_${level}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend nets $net
  }
  set drivers $nets
}
set taps $drivers

# Gate copies
# A gate's registers are split by segment, and within a segment into equal groups of at most 24 by x.
# 24 is about one leaf cluster of the tree builder, so every gated net gets the same two buffer levels.
# With one copy per segment, 13 to 77 registers, the gated branches spread over 23 ps at SS.
# The gate keeps its westmost group, and each further group gets a copy on the same enable and test
# enable, placed at the centre of its registers and clocked from its segment's tap.
set group_limit 24
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_segment [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      dict lappend by_segment [segment_of [$iterm getInst]] [list [expr {[$box xMin] + [$box xMax]}] $iterm]
    }
  }

  set copies 0
  foreach segment [lsort -integer [dict keys $by_segment]] {
    set members [lsort -integer -index 0 [dict get $by_segment $segment]]
    set parts [expr {([llength $members] + $group_limit - 1) / $group_limit}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      set registers {}
      foreach member [lrange $members $start [expr {$start + $size - 1}]] {
        lappend registers [lindex $member 1]
      }
      set copy $gate
      set net $gated
      if {$copies > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copies"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$copies"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $registers {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr copies
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect [lindex $taps $segment]
      place_at_centre $copy $registers
      lappend gated_nets [$net getName]
    }
  }
}

# Registers on the clock itself take their own segment's tap.
set ungated {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    set segment [segment_of $inst]
    $iterm disconnect
    $iterm connect [lindex $taps $segment]
    dict lappend ungated $segment $iterm
  }
}

# Enables
# The copies share their gate's enable and test enable, whose nets now run the width of the tile.
# Scan enable is freed for the repair, which would otherwise skip its net as a constant.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Supplies and legal sites for the new cells
global_connect
detailed_placement

# Gated trees
# The trunk and the taps are left as built, since only the listed nets get a tree. The names go to
# the builder as one string because it splits them on spaces and keeps their escapes. Dummy loads are
# left out: on branches of at most 24 registers they changed the spread by under 1 ps for 89 cells.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -clk_nets [join $gated_nets]
detailed_placement

# Ungated registers
# Straight from a tap they would be about 90 ps ahead of the gated ones, which have a gate and two
# buffers more. Buffers go in front of them, one at a time and six at most, until they are within
# 10 ps of the mean. Three BUFx4 were needed on each of the two taps that carry them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
dict for {segment iterms} $ungated {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set box [[[lindex $iterms 0] getInst] getBBox]
  set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
  for {set stage 0} {$stage < 6 && [get_property [lindex $pins 0] arrival_max_rise] < $mean_arrival - 10} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name clkbuf_delay_$segment -net_name clknet_delay_$segment
    estimate_parasitics -placement
  }
}

# Supply check of the top: every rail fed from the straps, every placed instance on a fed rail or strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power_check: no net $net_name"
  }
  if {![check_power_grid -net $net_name]} {
    lappend faults "$net_name: check_power_grid finds shapes or instances off the grid"
  }

  # Rails, straps and vias of the net, vias by their lower layer
  set rails {}
  set columns {}
  set vias [dict create M1 {} M2 {} M3 {} M4 {} M5 {}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict lappend vias [[$via getBottomLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  if {[dict size $rails] == 0 || [llength $columns] < 2} {
    error "power_check: $net_name has no M1 rails or fewer than two M5 straps"
  }
  # The median spacing, since pdngen may add a column at the core's edge closer than the pitch
  set spacings [lsort -integer [lmap left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    expr {$right - $left}
  }]]
  set pitch [lindex $spacings [expr {[llength $spacings] / 2}]]

  # Feeds
  # A feed is a stack of vias from M2 to M5 standing on the rail, where the rail's M1 and M2 are joined.
  # A rail that reaches the straps only along its own length is not fed. One such rail, fed only in the
  # west strip and between the halves, dropped VSS by 376 mV at sign-off while check_power_grid saw
  # every shape connected.
  foreach layer {M3 M4} {
    set centres($layer) {}
    foreach box [dict get $vias $layer] {
      lassign $box x1 y1 x2 y2
      dict set centres($layer) [expr {($x1 + $x2) / 2}],[expr {($y1 + $y2) / 2}] 1
    }
  }
  set joins {}
  foreach box [dict get $vias M1] {
    lassign $box x1 y1 x2 y2
    dict lappend joins [expr {($y1 + $y2) / 2}] [list $x1 $x2]
  }
  set feeds {}
  foreach box [dict get $vias M2] {
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {![dict exists $centres(M3) $x,$y] || ![dict exists $centres(M4) $x,$y] || ![dict exists $joins $y]} {
      continue
    }
    foreach span [dict get $joins $y] {
      if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
        dict lappend feeds $y $x
        break
      }
    }
  }

  # Longest stretch of each rail segment without a feed, ends included
  # A stretch over one and a half strap pitches means that a strap column passed the rail by. Where a
  # rail ends, up to a pitch can lie outside the first column.
  set fed($net_name) {}
  set rail_count 0
  set feed_count 0
  dict for {y segments} $rails {
    set points [expr {[dict exists $feeds $y] ? [lsort -integer [dict get $feeds $y]] : {}}]
    foreach segment $segments {
      lassign $segment left right
      incr rail_count
      set inside [lmap x $points {expr {$x >= $left && $x <= $right ? $x : [continue]}}]
      incr feed_count [llength $inside]
      set edges [list $left {*}$inside $right]
      set longest [tcl::mathfunc::max 0 {*}[lmap a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
        expr {$b - $a}
      }]]
      if {[llength $inside] == 0 || $longest > 1.5 * $pitch} {
        lappend faults "$net_name rail at y [microns $y], x [microns $left] to [microns $right]:\
          [llength $inside] feeds, [microns $longest] um without one"
      } else {
        dict lappend fed($net_name) $y $segment
      }
    }
  }
  puts "power_check: $net_name $rail_count rail segments, $feed_count feeds, straps every [microns $pitch] um"

  # Stacks up from M5, by column
  set strap_feeds($net_name) {}
  foreach box [dict get $vias M5] {
    lassign $box x1 y1 x2 y2
    dict lappend strap_feeds($net_name) [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  }
}

# Instances
# A cell's supply pin must lie on a fed rail of its own net, and each M5 strap of a tile must take a
# stack from the top's grid.
set cell_count 0
set macro_count 0
set strap_count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend faults "$pin: not on VDD or VSS"
      continue
    }
    set net_name [$net getName]
    set shapes 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set layer [$layer getName]
      if {[$master isBlock] && $layer eq "M5" && [$shape dy] > 10 * [$shape dx]} {
        incr shapes
        incr strap_count
        set fed_strap 0
        dict for {x ys} $strap_feeds($net_name) {
          if {$x <= [$shape xMin] || $x >= [$shape xMax]} {
            continue
          }
          foreach y $ys {
            if {$y > [$shape yMin] && $y < [$shape yMax]} {
              set fed_strap 1
            }
          }
        }
        if {!$fed_strap} {
          lappend faults "$pin: M5 strap at x [microns [$shape xMin]] takes no stack from the grid"
        }
      } elseif {![$master isBlock] && $layer eq "M1"} {
        incr shapes
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set on_rail 0
        if {[dict exists $fed($net_name) $y]} {
          foreach segment [dict get $fed($net_name) $y] {
            if {[lindex $segment 0] <= [$shape xMin] && [$shape xMax] <= [lindex $segment 1]} {
              set on_rail 1
            }
          }
        }
        if {!$on_rail} {
          lappend faults "$pin: no fed $net_name rail under the pin at ([microns [$shape xMin]], [microns $y])"
        }
      }
    }
    if {$shapes == 0} {
      lappend faults "$pin: no M1 rail pin or M5 strap to check"
    }
  }
  if {[$master isBlock]} {
    incr macro_count
  } else {
    incr cell_count
  }
}
puts "power_check: $macro_count macros with $strap_count M5 straps, $cell_count cells"

if {[llength $faults]} {
  foreach fault $faults {
    puts "power_check: $fault"
  }
  error "power_check: [llength $faults] supply faults"
}
puts "power_check: every rail fed and every supply pin on a fed rail or strap"

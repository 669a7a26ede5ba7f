# Tile ECO on the routed database: threshold swaps for setup
# Run twice: TILE_ECO_PHASE=plan picks the swaps, and apply makes them on a fresh copy of the routed
# database, since the resizer takes the wiring off every net of a cell that it changes.
source flow/common.tcl
source flow/tile/report.tcl
set reports $::env(TILE_REPORTS)
set swaps_file $reports/10_eco_swaps.txt
read_db $::env(TILE_INPUT)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set spef [file rootname $::env(TILE_INPUT)].spef
foreach corner $::kit_corners {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# Router faults left by the route
# The route stage caps its passes, and release3's tile and release run 8's kept one M3 spacing fault
# between a cell's output pin and the VSS vias on the rail beside it. Routing the net again alone, or
# mirroring the cell in place, did not clear it. The cell whose pin on a faulted signal net lies within
# 1 um of the fault moves along its row by at least 0.2 um into the fillers beside it, which take its old
# place, and every signal net of the cell is routed again alone, on its guides.
set rerouted {}
if {$::env(TILE_ECO_PHASE) eq "apply"} {
  set channel [open $reports/9_route_drc.rpt]
  set faults [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
    [read $channel]]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set starts [dict create]
  set ends [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict set starts [$box xMin],[$box yMin] $inst
      dict set ends [$box xMax],[$box yMin] $inst
    }
  }
  set moved {}
  foreach {-> sources x1 y1 x2 y2} $faults {
    set fx [expr {($x1 + $x2) / 2 * $dbu}]
    set fy [expr {($y1 + $y2) / 2 * $dbu}]
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the route's fault report names net $name, which the database lacks"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set nearest ""
      set distance [expr {1.0 * $dbu}]
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set dx [expr {max([$box xMin] - $fx, $fx - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $fy, $fy - [$box yMax], 0)}]
        if {hypot($dx, $dy) <= $distance} {
          set distance [expr {hypot($dx, $dy)}]
          set nearest [$iterm getInst]
        }
      }
      if {$nearest in $moved} {
        continue
      }
      if {$nearest eq ""} {
        error "eco: no cell to move for the route's fault on $name"
      }

      # Fillers beside the cell, first to the east, then to the west
      set box [$nearest getBBox]
      set west [$box xMin]
      set east [$box xMax]
      set y [$box yMin]
      set shift 0
      foreach {side map} [list east $starts west $ends] {
        set chain {}
        set width 0
        set x [expr {$side eq "east" ? $east : $west}]
        while {$width < 0.2 * $dbu && [dict exists $map $x,$y]} {
          set filler [dict get $map $x,$y]
          set size [[$filler getBBox] getDX]
          lappend chain $filler
          incr width $size
          set x [expr {$side eq "east" ? $x + $size : $x - $size}]
        }
        if {$width >= 0.2 * $dbu} {
          set shift [expr {$side eq "east" ? $width : -$width}]
          break
        }
      }
      if {!$shift} {
        error "eco: no 0.2 um of fillers beside [$nearest getName] to move it into"
      }
      set x [expr {$shift > 0 ? $west : $east + $shift}]
      foreach filler [expr {$shift > 0 ? $chain : [lreverse $chain]}] {
        $filler setLocation $x $y
        incr x [[$filler getBBox] getDX]
      }
      $nearest setLocation [expr {$west + $shift}] $y
      lappend moved $nearest
      puts "eco: [$nearest getName] moved [format %.3f [expr {double($shift) / $dbu}]] um along its row, away from a fault on $name"

      foreach iterm [$nearest getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND} || $other in $rerouted} {
          continue
        }
        if {![llength [$other getGuides]]} {
          error "eco: net [$other getName] of a moved cell has no guides"
        }
        if {[$other getWire] ne "NULL"} {
          odb::dbWire_destroy [$other getWire]
        }
        lappend rerouted $other
      }
    }
  }
  if {[llength $rerouted]} {
    check_placement -verbose
    puts "eco: [llength $rerouted] nets routed again: [lmap net $rerouted {$net getName}]"
    set_routing_layers -signal M2-M5 -clock M4-M5
    detailed_route -droute_end_iter 8 -output_drc $reports/10_eco_route_drc.rpt -verbose 1
  }
}

# The global router's callbacks crash a master swap on a routed database unless an incremental route is
# open. It is never closed, which would route the swapped cells' nets again.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

if {$::env(TILE_ECO_PHASE) eq "plan"} {
  # Setup by threshold swaps
  # Routed parasitics cost the tile 44 ps of setup against the global route's estimate. Flavours of one
  # cell share its footprint and pins, so a swap needs no new placement or wiring. Sizing and pin swaps
  # would, and are left out. The swap move may also pick another size of one footprint, whose pins can
  # differ, so only changes of flavour are kept.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint -skip_pin_swap

  # Slew by threshold swaps
  # The routed wires left about 50 pins from 320 to 371 ps at SS. Their drivers go to SLVT, which has
  # the same footprint and drives harder.
  set report $reports/10_eco_slew_plan.txt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: slew report names $name, which is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && $inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  close $channel
  foreach inst $drivers {
    set name [[$inst getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL}]]
    if {$faster ne "NULL" && [$faster getName] ne $name} {
      $inst swapMaster $faster
    }
  }
  puts "eco: [llength $drivers] drivers of nets over the slew limit"
  set channel [open $swaps_file w]
  set swapped 0
  set dropped 0
  foreach inst [$block getInsts] {
    set old [dict get $before [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old eq $new} {
      continue
    }
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $new {}]} {
      puts $channel "[$inst getName] $old $new"
      incr swapped
    } else {
      incr dropped
    }
  }
  close $channel
  puts "eco: $swapped threshold swaps planned, $dropped changes of size left out"
  exit
}

# Swaps on the routed database
set channel [open $swaps_file]
set applied 0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco: $name is not a $old in the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr applied
}
close $channel
puts "eco: $applied threshold swaps made"

# No net may lose its wiring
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
  error "eco: $unwired signal nets have no wiring after the swaps"
}

write_db $::env(TILE_OUTPUT)
write_def [file rootname $::env(TILE_OUTPUT)].def

# Timing on the new cells
# The wiring is the route's, so its extraction stands, unless nets were routed again.
if {[llength $rerouted]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef [file rootname $::env(TILE_OUTPUT)].spef
  foreach corner $::kit_corners {
    read_spef -corner $corner [file rootname $::env(TILE_OUTPUT)].spef
  }
} else {
  file copy -force $spef [file rootname $::env(TILE_OUTPUT)].spef
}
report_clock_skew -setup -scenes SS -digits 1 > $reports/10_eco_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/10_eco_skew.txt
tile_reports 10_eco

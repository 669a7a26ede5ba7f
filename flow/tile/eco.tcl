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
# The wiring is the route's, so its extraction stands.
file copy -force $spef [file rootname $::env(TILE_OUTPUT)].spef
report_clock_skew -setup -scenes SS -digits 1 > $reports/10_eco_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/10_eco_skew.txt
tile_reports 10_eco

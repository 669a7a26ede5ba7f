# Cluster ECO on the routed database: threshold swaps for setup and slew
# Run twice: CLUSTER_ECO_PHASE=plan picks the swaps, and apply makes them on a fresh copy of the routed
# database, since the resizer takes the wiring off every net of a cell that it changes.
source flow/common.tcl
source flow/cluster/report.tcl
source flow/cluster/repair_nets.tcl
set reports $::env(CLUSTER_REPORTS)
set swaps_file $reports/7_eco_swaps.txt
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set spef [file rootname $::env(CLUSTER_INPUT)].spef
read_spef $spef
read_constraints_again
set block [ord::get_db_block]

# A swap of flavour keeps pins and wiring, so the scan-enable tree's dont_touch buffers may take one too.
proc swap_flavour {inst master} {
  set protected [$inst isDoNotTouch]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend nets $net
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $protected
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# The global router's callbacks crash a master swap on a routed database unless an incremental route is
# open. It is never closed, which would route the swapped cells' nets again.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

if {$::env(CLUSTER_ECO_PHASE) eq "plan"} {
  # Setup by threshold swaps
  # The top is laid out in RVT and LVT. Flavours of one cell share its footprint and pins, so a swap to
  # SLVT needs no new placement or wiring. The swap move may also pick another size of one footprint,
  # whose pins can differ, so only changes of flavour are kept.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The paths into the tiles are repaired with 40 ps more setup uncertainty at the tiles' clock pins.
  # Flat timing over both levels reads them later than the tiles' models do: in release4c every setup
  # item of the top's slack check passed on the models, while flat timing at SS missed paths from the
  # top's registers into the tiles' by up to 27.7 ps (u_issue.g_pipe[3].opcode_q[0] into u_tile_p3_l1's
  # alu_carry_in[0]: the top's launch clock late-derated over 685 ps, the tile's capture clock
  # early-derated over its own tree, 4.3 ps of reconvergence credit).
  set_clock_uncertainty -setup 73 [get_pins u_tile_*/clk]
  repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint -skip_pin_swap
  unset_clock_uncertainty -setup [get_pins u_tile_*/clk]

  # Slew by threshold swaps
  set report $reports/7_eco_slew_plan.txt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net ""
    }
    if {$net eq ""} {
      error "eco: slew report names $name, which has no net"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  close $channel
  foreach inst $drivers {
    set name [[$inst getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL}]]
    if {$faster ne "NULL" && [$faster getName] ne $name} {
      swap_flavour $inst $faster
    }
  }
  puts "eco: [llength $drivers] drivers of nets over the slew limit"

  # The pair paths in SLVT
  # The broadcast element and the shift count leave one tile, cross the top and end in the other tile of
  # the pair within one cycle. The top's timing on the tiles' models passes them (release4b: every item of
  # the top's slack check), while flat timing over both levels misses them: in release4b the shift count
  # from u_tile_p0_l0's element register into u_tile_p0_l1's count register by -59.4 ps at SS, 230 ps of
  # it in the top's two buffers between the tiles, and the broadcast element by -26.7 ps at
  # u_tile_p3_l1. The models cannot show that miss to the repair above, so every buffer and inverter of
  # the top on these paths takes SLVT, which keeps its footprint and wiring.
  set pair_swaps 0
  foreach name [pair_path_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(R|L)$} $master]} {
        continue
      }
      swap_flavour $inst [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]]
      incr pair_swaps
    }
  }
  puts "eco: $pair_swaps buffers and inverters of the pair paths in SLVT"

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
      # As a list, so that the escaped brackets of a register's name survive the reading back
      puts $channel [list [$inst getName] $old $new]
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
  if {$line eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco: $name is not a $old in the routed database"
  }
  swap_flavour $inst [[ord::get_db] findMaster $new]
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

write_db $::env(CLUSTER_OUTPUT)
write_def [file rootname $::env(CLUSTER_OUTPUT)].def

# Timing on the new cells
# The wiring is the route's, so its extraction stands.
file copy -force $spef [file rootname $::env(CLUSTER_OUTPUT)].spef
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/7_eco_setup.rpt
report_check_types -max_slew -violators > $reports/7_eco_slew.rpt
report_path_groups $reports/7_eco_groups.rpt
report_worst_slack -max
report_tns -max

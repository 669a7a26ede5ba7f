# Net selections and repairs shared by the slew session on the global route (5_2, groute_slew.tcl) and the
# second repair round on the routed database (route_repair.tcl)

# The nets of the pins over the slew limit in a report of report_check_types -max_slew -violators
proc slew_nets {report} {
  set nets {}
  set channel [open $report]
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
      error "repair_nets: slew report names $name, which has no net"
    }
    lappend nets [[sta::sta_to_db_net $net] getName]
  }
  close $channel
  return [lsort -unique $nets]
}

# The pair paths: from each tile pin of the broadcast element and the shift count back through the
# top's buffers and inverters to the tile that drives them (or from the named tile pins alone)
proc pair_path_nets {{pins {u_tile_*/bcast_own[*] u_tile_*/bcast_pair[*] u_tile_*/shift_count_own[*] u_tile_*/shift_count_pair[*]}}} {
  set pair_pins [get_pins -quiet $pins]
  if {![llength $pair_pins]} {
    error "repair_nets: no tile pins of the pair paths found"
  }
  set pair_nets {}
  foreach pin $pair_pins {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set name [[sta::sta_to_db_net $net] getName]
      if {$name in $pair_nets} {
        break
      }
      lappend pair_nets $name
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV)x} [get_property $cell ref_name]]} {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return $pair_nets
}

# A slew repair on the named nets alone: every other signal net is held meanwhile.
proc repair_only {names limit} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    if {![dict exists $wanted [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_max_transition $limit [current_design]
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Repeaters on the named nets that drive an output port, which repair_design leaves as they are: each
# gets buffers of its driver's flavour spread evenly on the line from the driver to the port pin, one
# for every span of at most the given length (um) past the first. The port keeps its net; the driver
# moves to a new net. Returns the number of buffers.
proc port_repeaters {names span_um cell_size} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "repair_nets: no net $name"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "OUTPUT"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
      error "repair_nets: port net $name has [llength [$net getITerms]] cell pins, [llength $drivers] of them drivers"
    }
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] found x0 y0
    if {!$found} {
      set box [[$driver getInst] getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set x1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y1 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / ($span_um * $dbu))) - 1}]
    if {$count < 1} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[[$driver getInst] getMaster] getName] -> vt]} {
      error "repair_nets: driver of $name is no ASAP7 cell"
    }
    set master [[ord::get_db] findMaster BUF${cell_size}_ASAP7_75t_$vt]
    # From the driver on: each new buffer takes over the port net, and the one before drives it.
    for {set k 1} {$k <= $count} {incr k} {
      set index [incr ::port_repeater_index]
      set buffer [odb::dbInst_create $block $master port_repeater_$index]
      set wire [odb::dbNet_create $block port_repeater_net_$index]
      $driver disconnect
      $driver connect $wire
      [$buffer findITerm A] connect $wire
      [$buffer findITerm Y] connect $net
      set x [expr {int($x0 + ($x1 - $x0) * $k / double($count + 1))}]
      set y [expr {int($y0 + ($y1 - $y0) * $k / double($count + 1))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driver [$buffer findITerm Y]
      incr added
    }
  }
  return $added
}
set ::port_repeater_index 0

# Every signal net needs guides for the detailed router.
proc check_guides {stage} {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "$stage: $unguided signal nets have no route guides after the incremental route"
  }
}

# The constraints' derates on the timing model's check arcs
# write_timing_model writes every arc at nominal delay: it leaves out the SDC's 5% early and late
# derates. The model's clock to output arcs take the cluster's own derates, which OpenSTA applies to a
# model's delay arcs as to any cell's, but its setup and hold checks are timing checks, which those
# derates leave alone. So the cluster, timed on the model, saw each tile input's check without the
# derated clock tree and data path inside the tile, where flat timing derates both (9.1 ps of hold at
# u_tile_p0_l0/mask_bits[4] at FF in release4b, 8.8 ps of it the derates).
# For every input this session measures the worst setup and hold slack from the port with the
# derates and again without them; the difference is what the derates take from the check. The
# differences go to a table that flow/tile/view_derates.py adds to the model's setup and hold tables.
# Sourced from flow/tile/views.tcl once the model is written, with the SDC and parasitics read.

proc view_worst_path {port edge delay} {
  if {[dict exists $::view_through_ports [get_full_name $port]]} {
    set paths [find_timing_paths -${edge}_from $port -to $::view_checked_pins -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property [lindex [get_property $path points] 0] arrival]]
}

# Setup at the data's rise and fall, then hold at the same, each as the worst path's slack and its
# arrival at the port. Only the model's checks are measured: the paths into registers and clock gates.
# A path from an input to an output is a delay arc of the model, which the cluster's derates reach.
# Inputs with such a path are timed to the checked pins alone (the narrower search is slower, so the
# others are timed to every endpoint, which are all checked pins).
proc view_port_paths {ports} {
  set paths [dict create]
  foreach port $ports {
    set row {}
    foreach delay {max min} {
      foreach edge {rise fall} {
        lappend row [view_worst_path $port $edge $delay]
      }
    }
    dict set paths [get_full_name $port] $row
  }
  return $paths
}

proc view_derates {output} {
  set clock_names {}
  foreach source [get_property [get_clocks core_clk] sources] {
    lappend clock_names [get_full_name $source]
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend ports $port
    }
  }
  # The SDC's input delays count from a register's clock pin inside the tile, whose derated arrival
  # would move the launch, and whose common path with the capture clock would earn a pessimism credit.
  # The model's checks count from the clk pin, and in the cluster the launch is the cluster's own
  # register, so every input is launched at the ideal clock edge here. A difference of slacks does not
  # depend on the delay's value.
  set_input_delay 0 -clock core_clk $ports
  set ::view_checked_pins [all_registers -data_pins]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend ::view_checked_pins [get_pins -of_objects $gate -filter "name == ENA"]
  }
  set ::view_through_ports [dict create]
  foreach port $ports {
    if {[llength [find_timing_paths -from $port -to [all_outputs] -path_delay max]]} {
      dict set ::view_through_ports [get_full_name $port] 1
    }
  }
  puts "view_derates: [dict size $::view_through_ports] inputs with a path to an output"
  set derated [view_port_paths $ports]
  foreach early_late {early late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate -$early_late $kind 1.0
    }
  }
  set nominal [view_port_paths $ports]
  set channel [open $output w]
  puts $channel "# port setup_rise setup_fall hold_rise hold_fall: ps that the derates take from the check"
  puts $channel "# (nominal slack less derated slack, at the data's rising and falling edge; - where no path is timed)"
  set counted 0
  dict for {name row} $derated {
    set deltas {}
    foreach derated_path $row nominal_path [dict get $nominal $name] check {setup setup hold hold} {
      if {$derated_path eq "" || $nominal_path eq ""} {
        if {$derated_path ne $nominal_path} {
          error "view_derates: $name is timed in one session and not in the other"
        }
        lappend deltas -
        continue
      }
      lassign $derated_path derated_slack derated_launch
      lassign $nominal_path nominal_slack nominal_launch
      if {abs($derated_launch - $nominal_launch) > 0.01} {
        error "view_derates: the derates move the launch at $name"
      }
      set delta [expr {$nominal_slack - $derated_slack}]
      if {$delta < -0.05} {
        error "view_derates: the derates give $name [format %.2f [expr {-$delta}]] ps more $check slack"
      }
      lappend deltas [format %.3f [expr {max(0.0, $delta)}]]
      incr counted
    }
    puts $channel "$name [join $deltas { }]"
  }
  close $channel
  # The session ends here: the derates stay off.
  if {$counted == 0} {
    error "view_derates: no input of the tile is timed"
  }
  puts "view_derates: [llength $ports] inputs, $counted checks measured, table in $output"
}

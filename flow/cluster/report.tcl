# Constraints read again on the current parasitics
# The port budgets count from the register whose clock arrival lies nearest the mean (at_mean_arrival),
# picked when the SDC is read. Picked before any wire was estimated, it stood 10 to 20 ps from the mean
# once the global route's parasitics were in, and the stage repaired hold against the wrong reference.
proc read_constraints_again {} {
  read_sdc $::env(CLUSTER_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Setup slack of the top by path group

proc report_path_groups {file} {
  set channel [open $file w]
  puts $channel [format "%-14s %10s %12s %9s %9s" group "WNS (ps)" "TNS (ps)" endpoints failing]
  set groups [lsort [sta::group_path_names]]
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group $groups {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 \
      -endpoint_path_count 1]
    set worst inf
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq "inf"} {
      set line [format "%-14s %10s" $group "no paths"]
    } else {
      set line [format "%-14s %10.1f %12.1f %9d %9d" $group $worst $total [llength $paths] $failing]
    }
    puts $channel $line
    puts $line
  }
  close $channel
}

# Branches of the top's tree
# A branch begins at the clock input of one of the top's clock gates, or of a buffer that feeds
# registers apart from the gates beside them (clock_top_registers, clock_registers_N, and the leaves
# clock_axi_launch_N of the core registers behind the AXI outputs). The buffer that feeds the gates
# from the root (clock_top_gates) heads the gates' shared part.
proc clock_branch_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      dict set points [$inst getName] CLK
    } elseif {[regexp {^clock_(top_registers|top_gates|registers_\d+|axi_launch_\d+)$} [$inst getName]]} {
      dict set points [$inst getName] A
    }
  }
  return $points
}

# The branch of a pin: the nearest branch point above it, found back through the tree's buffers
proc branch_above {iterm points} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $points [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
}

# Clock latency in ps of every register of the top at one corner, both clocks, grouped by branch
proc branch_latencies {corner points} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict lappend found [branch_above [sta::sta_to_db_pin $pin] $points] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $found
}

proc centre {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at the top's registers and at the tiles' registers, by corner
# A tile's registers are taken at its clock pin plus the mean of the min and max clock_tree_path arcs
# of that corner's timing model, and the file gives the spread of those arcs as well.
proc tile_insertion {lib} {
  set channel [open $lib]
  set arc {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set found [regexp -all -inline $arc [read $channel]]
  close $channel
  set values {}
  foreach {match side value} $found {
    dict lappend values $side $value
  }
  return [list [tcl::mathfunc::min {*}[dict get $values min]] [tcl::mathfunc::max {*}[dict get $values max]]]
}

proc report_clock_arrivals {file libs} {
  sta::worst_slack_cmd max
  set channel [open $file w]
  puts $channel [format "%-7s %-30s %9s %9s %9s" corner group "min (ps)" "mean (ps)" "max (ps)"]
  set points [clock_branch_points]
  dict for {corner lib} $libs {
    lassign [tile_insertion $lib] inside_min inside_max
    set inside [expr {($inside_min + $inside_max) / 2.0}]
    set pins {}
    set tiles {}
    foreach pin [get_pins u_tile_p*_l*/clk] {
      set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner] * 1e12}]
      lappend pins $arrival
      lappend tiles [expr {$arrival + $inside}]
      puts $channel [format "%-7s %-30s %9.1f" $corner [get_full_name $pin] $arrival]
    }
    set tile_mean [mean $tiles]
    set branches [branch_latencies $corner $points]
    set top [concat {*}[dict values $branches]]
    set offsets [lmap value $top {expr {$value - $tile_mean}}]
    foreach {label values} [list "top registers" $top "tile clock pins" $pins "tile registers (mean)" $tiles \
        "top registers off the tile mean" $offsets] {
      puts $channel [format "%-7s %-30s %9.1f %9.1f %9.1f" $corner $label [tcl::mathfunc::min {*}$values] \
        [mean $values] [tcl::mathfunc::max {*}$values]]
    }
    puts $channel [format "%-7s %-30s %9.1f" $corner "tile clock pin spread" \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    set everything [concat $top $tiles]
    puts $channel [format "%-7s %-30s %9.1f" $corner "skew, top and tile means" \
      [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]
    puts $channel [format "%-7s %-30s %9.1f %9.1f" $corner "inside a tile (model)" $inside_min $inside_max]

    # Each branch against the tiles' mean
    puts $channel ""
    puts $channel [format "%-7s %-44s %9s %9s %9s %9s" $corner branch registers "min (ps)" "max (ps)" "off (ps)"]
    foreach branch [lsort [dict keys $branches]] {
      set values [dict get $branches $branch]
      puts $channel [format "%-7s %-44s %9d %9.1f %9.1f %9.1f" $corner [expr {$branch eq "" ? "(port)" : $branch}] \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[centre $values] - $tile_mean}]]
    }
    puts $channel ""
  }
  close $channel
  puts [read [open $file]]
}

# Loads of a net through buffers, as instance/pin names
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# Fanout of the tiles' scan inputs
# The functional mode takes the setup check off the paths from scan_in_tile, because each bit drives
# only a tile's scan_in pin, which feeds the SI pin of its chain's first flop, and SI is selected only
# while scan_en is high. The proof is rebuilt here on the database: every bit must reach, through
# buffers alone, exactly the one tile pin of its number, every tile's scan_en pin must hang from the
# scan_en port, and the tile's model must have no arc from scan_in other than its setup and hold
# checks. Anything else stops the stage.
proc check_scan_inputs {file tile_lib} {
  set block [ord::get_db_block]
  set chains [expr {[llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] \
    {^scan_in_tile\[}]] / 12}]
  set channel [open $tile_lib]
  set model [read $channel]
  close $channel
  # The first quantifier is lazy, so that the whole expression is (a rule of Tcl's regexp).
  set pin_groups [regexp -all -inline {pin\("scan_in\[\d+?\]"\) \{.*?\n    \}} $model]
  set arcs [regexp -all -inline {timing_type : (\w+);} [join $pin_groups]]
  set kinds [lsort -unique [lmap {match kind} $arcs {set kind}]]
  set problems {}
  if {[llength $pin_groups] != $chains || $kinds ne {hold_rising setup_rising}} {
    lappend problems "tile model: $chains scan_in pins with setup and hold checks expected, found\
      [llength $pin_groups] pins with [join $kinds {, }]"
  }

  set enabled [buffered_loads [[$block findBTerm scan_en] getNet]]
  foreach inst [$block getInsts] {
    if {[string match u_tile_p* [$inst getName]] && "[$inst getName]/scan_en" ni $enabled} {
      lappend problems "[$inst getName]/scan_en is not driven from the scan_en port"
    }
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in_tile\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set pipe [expr {$bit / $chains / 2}]
    set lane [expr {$bit / $chains % 2}]
    set expected "u_tile_p${pipe}_l${lane}/scan_in\[[expr {$bit % $chains}]\]"
    set loads [buffered_loads [$bterm getNet]]
    if {$loads ne [list $expected]} {
      lappend problems "[$bterm getName]: reaches [join $loads { }], expected $expected alone"
    }
  }

  set channel [open $file w]
  foreach problem $problems {
    puts $channel $problem
  }
  puts $channel "scan_in_tile fanout: [llength $problems] problems"
  close $channel
  if {[llength $problems]} {
    error "scan_in_tile reaches more than its tile's scan_in pin ([lindex $problems 0]), so the functional\
      false path on it does not hold"
  }
}

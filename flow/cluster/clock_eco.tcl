# Clock ECO on the routed database, ahead of the hold repair (route_hold.tcl)
# Release3's routed top, read in sessions of one corner on the route's own extraction:
# - Clock skew over both levels was 101.7 ps at FF against 100 (flat), 76.4 ps at SS. The earliest
#   registers at FF were the 36 on clock_top_registers (the CSR counters' increments, the pipes' written
#   flags, the freeze and core_rst), whose clock runs through about 27 chained BUFx2 from the root: their
#   FF/SS ratio of latency was 0.566, against 0.60 to 0.63 for the other branches and 0.69 at the tiles'
#   clock pins, since a chain of small buffers speeds up at FF more than the tiles' wire-heavy trunk. The
#   tree is balanced at SS, so the chain-heavy branches come out early at FF.
# - Setup missed at SS by -6.3 ps after the ECO (-13.1 ps at the route) on aclk_en into the enable of
#   counter 3's clock gate, whose clock pin is reached at 462 ps while the port's budget counts from the
#   top's mean register arrival (708 ps): the gate stands a whole branch (ICGx1, its two leaf buffers of
#   the split and their wires) ahead of its registers, which the balance aims at the tiles' mean.
# Both are answered with delay buffers (BUFx2, the tree's own delay cell) before a branch:
# - every group of registers on one clock net whose earliest register at FF lies more than the skew
#   limit less a margin before the latest register of both levels at FF is delayed at that net's driver;
# - every clock gate whose enable misses setup at SS by less than a margin is delayed at its clock pin.
# A delay is taken only where it keeps every register of its branch inside the skew limit less the
# margin at both corners, leaves the setup of the paths that its registers launch at SS with the delay
# plus 5 ps to spare, and, at a gate, leaves the enable's hold at both corners with 3 ps to spare, so
# that the hold repair does not pad the enable's path back. Hold into the delayed registers is left to
# the hold repair that follows.
# The FF figures come from a session of their own (clock_eco_measure), since with both corners loaded
# the AXI clock, generated at its gate, takes the slow corner's latency at the fast corner too
# (runs/cluster_repair2.rst); the SS session reads them (clock_eco_apply).

set clock_eco_limit 100.0
set clock_eco_margin 12.0
set clock_eco_cell BUFx2_ASAP7_75t_L

proc clock_eco_is_gate {inst} {
  return [string match ICGx* [[$inst getMaster] getName]]
}

# Latency in ps of a pin at the session's one corner, midway between early and late, of the first clock
proc clock_eco_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $found]} {
    error "clock_eco: no clock arrival at [get_full_name $pin]"
  }
  set corners [lindex [dict values $found] 0]
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

# Figures of one corner: register latencies, tile clock pins, the tile model's insertion, the chain
# buffer's delay and the clock gates' enable slacks
proc clock_eco_figures {corner lib} {
  set figures [dict create registers {} tiles {} setup {} hold {}]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set figures registers [[sta::sta_to_db_pin $pin] getName] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  foreach pin [get_pins u_tile_p*_l*/clk] {
    dict set figures tiles [get_full_name $pin] [clock_eco_arrival $pin]
  }
  lassign [tile_insertion $lib] inside_min inside_max
  dict set figures inside [list $inside_min $inside_max]
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay* [$inst getName]]} {
      continue
    }
    set previous [[[$inst findITerm A] getNet] getFirstOutput]
    if {$previous ne "NULL" && [string match clock_delay* [[$previous getInst] getName]]} {
      lappend stages [expr {[clock_eco_arrival [sta::find_pin [$inst getName]/A]] \
        - [clock_eco_arrival [sta::find_pin [[$previous getInst] getName]/A]]}]
    }
  }
  if {[llength $stages] < 10} {
    error "clock_eco: only [llength $stages] chained delay buffers to measure a chain buffer on"
  }
  dict set figures chain [mean $stages]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_eco_is_gate $inst]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/ENA]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_eco: no enable pin on [$inst getName]"
    }
    foreach {side key} {max setup min hold} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
      if {[llength $paths]} {
        dict set figures $key [$inst getName] [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $figures
}

# Earliest and latest register of both levels at one corner, the tiles' from their model
proc clock_eco_window {figures} {
  lassign [dict get $figures inside] inside_min inside_max
  set early [tcl::mathfunc::min {*}[dict values [dict get $figures registers]]]
  set late [tcl::mathfunc::max {*}[dict values [dict get $figures registers]]]
  foreach arrival [dict values [dict get $figures tiles]] {
    set early [expr {min($early, $arrival + $inside_min)}]
    set late [expr {max($late, $arrival + $inside_max)}]
  }
  return [list $early $late]
}

# FF session: the figures written for the SS session
proc clock_eco_measure {file lib} {
  set figures [clock_eco_figures FF $lib]
  set channel [open $file w]
  puts $channel "# Clock figures at FF on the routed extraction, written by flow/cluster/clock_eco.tcl"
  dict for {name value} [dict get $figures registers] {
    puts $channel "register $name $value"
  }
  dict for {name value} [dict get $figures tiles] {
    puts $channel "tile $name $value"
  }
  puts $channel "inside [dict get $figures inside]"
  puts $channel "chain [dict get $figures chain]"
  foreach key {setup hold} {
    dict for {name value} [dict get $figures $key] {
      puts $channel "$key $name $value"
    }
  }
  close $channel
  lassign [clock_eco_window $figures] early late
  puts [format "clock_eco: at FF registers of both levels from %.1f to %.1f ps (%.1f), chain buffer %.1f ps" \
    $early $late [expr {$late - $early}] [dict get $figures chain]]
}

proc clock_eco_read {file} {
  set figures [dict create registers {} tiles {} setup {} hold {}]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # Split on blanks, not read as a list, which would take the escapes out of the names
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      register - tile - setup - hold {
        set key [dict get {register registers tile tiles setup setup hold hold} [lindex $fields 0]]
        dict set figures $key [lindex $fields 1] [lindex $fields 2]
      }
      inside {
        dict set figures inside [lrange $fields 1 2]
      }
      chain {
        dict set figures chain [lindex $fields 1]
      }
      default {
        error "clock_eco: unread line of $file: $line"
      }
    }
  }
  close $channel
  if {![dict size [dict get $figures registers]] || ![dict exists $figures chain] || ![dict exists $figures inside]} {
    error "clock_eco: $file lacks registers, the chain buffer or the tile's insertion"
  }
  return $figures
}

# Registers below a clock pin of the tree (a buffer's A or a gate's CLK), through buffers and gates
proc clock_eco_registers_below {iterm} {
  set found {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    set output [$inst findITerm [expr {[clock_eco_is_gate $inst] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[clock_eco_is_gate $cell] && [[$load getMTerm] getName] eq "CLK"} {
        lappend queue $load
      } elseif {[string match BUFx* [[$cell getMaster] getName]]} {
        lappend queue $load
      } else {
        lappend found [$load getName]
      }
    }
  }
  return $found
}

# Worst setup slack in ps at this corner of the paths launched by the registers
proc clock_eco_launch_slack {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    return inf
  }
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

# Delay buffers in front of a clock pin, each beside the pin's cell; the detailed placer legalises them
# with the other cells held.
proc clock_eco_delay {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_eco_cell]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name clock_eco_[incr ::clock_eco_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $net setDoNotTouch $held
  }
}

# SS session: the delays, decided on both corners' figures
proc clock_eco_apply {file lib report} {
  set ::clock_eco_count 0
  set fast [clock_eco_read $file]
  set slow [clock_eco_figures SS $lib]
  lassign [clock_eco_window $fast] fast_early fast_late
  lassign [clock_eco_window $slow] slow_early slow_late
  set fast_chain [dict get $fast chain]
  set slow_chain [dict get $slow chain]
  set room [expr {$::clock_eco_limit - $::clock_eco_margin}]
  set channel [open $report w]
  puts $channel [format "Clock ECO: window FF %.1f to %.1f ps (%.1f), SS %.1f to %.1f ps (%.1f); chain buffer %.1f ps at FF, %.1f at SS" \
    $fast_early $fast_late [expr {$fast_late - $fast_early}] $slow_early $slow_late [expr {$slow_late - $slow_early}] \
    $fast_chain $slow_chain]
  set block [ord::get_db_block]
  set fast_registers [dict get $fast registers]
  set slow_registers [dict get $slow registers]

  # Largest count of buffers at a pin that keeps its registers in the window and their launches' setup
  proc fitting {wanted names} {
    upvar fast_registers fast_registers slow_registers slow_registers fast_early fast_early \
      slow_early slow_early room room fast_chain fast_chain slow_chain slow_chain
    set fast_max -inf
    set slow_max -inf
    foreach name $names {
      if {[dict exists $fast_registers $name]} {
        set fast_max [expr {max($fast_max, [dict get $fast_registers $name])}]
      }
      if {[dict exists $slow_registers $name]} {
        set slow_max [expr {max($slow_max, [dict get $slow_registers $name])}]
      }
    }
    set launch [clock_eco_launch_slack $names]
    set count $wanted
    while {$count > 0 && ($fast_max + $count * $fast_chain > $fast_early + $room
        || $slow_max + $count * $slow_chain > $slow_early + $room || $launch < $count * $slow_chain + 5.0)} {
      incr count -1
    }
    return [list $count $launch]
  }

  # Largest count of buffers before a gate's clock pin that leaves its enable's hold 3 ps at both corners
  proc enable_hold_fitting {gate count} {
    upvar fast fast slow slow fast_chain fast_chain slow_chain slow_chain
    set slow_hold [expr {[dict exists $slow hold $gate] ? [dict get $slow hold $gate] : inf}]
    set fast_hold [expr {[dict exists $fast hold $gate] ? [dict get $fast hold $gate] : inf}]
    while {$count > 0 && ($slow_hold < $count * $slow_chain + 3.0 || $fast_hold < $count * $fast_chain + 3.0)} {
      incr count -1
    }
    return $count
  }

  # The registers' figures after a delay
  proc clock_eco_shift {names count} {
    upvar fast_registers fast_registers slow_registers slow_registers fast_chain fast_chain slow_chain slow_chain
    foreach name $names {
      if {[dict exists $fast_registers $name]} {
        dict set fast_registers $name [expr {[dict get $fast_registers $name] + $count * $fast_chain}]
      }
      if {[dict exists $slow_registers $name]} {
        dict set slow_registers $name [expr {[dict get $slow_registers $name] + $count * $slow_chain}]
      }
    }
  }

  # Early groups at FF, by the clock net that they hang on
  set floor [expr {$fast_late - $room}]
  set groups {}
  dict for {name latency} $fast_registers {
    if {$latency < $floor && [dict exists $slow_registers $name]} {
      set net [[$block findITerm $name] getNet]
      dict lappend groups [$net getName] $name
    }
  }
  set delayed 0
  dict for {net_name early} $groups {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[clock_eco_is_gate $inst] ? "CLK" : "A"}]]
    set names [clock_eco_registers_below $input]
    set earliest [tcl::mathfunc::min {*}[lmap name $early {dict get $fast_registers $name}]]
    set wanted [expr {int(ceil(($floor - $earliest) / $fast_chain))}]
    lassign [fitting $wanted $names] count launch
    if {[clock_eco_is_gate $inst]} {
      set count [enable_hold_fitting [$inst getName] $count]
    }
    puts $channel [format "early at FF: %s, %d registers, earliest %.1f ps against %.1f, %d of %d buffers (launch slack %.1f ps)" \
      [$inst getName] [llength $names] $earliest $floor $count $wanted $launch]
    if {$count > 0} {
      clock_eco_delay $input $count
      incr delayed $count
      clock_eco_shift $names $count
    }
  }

  # Clock gates whose enable misses setup at SS by less than the margin
  set gated 0
  dict for {gate slack} [dict get $slow setup] {
    if {$slack >= $::clock_eco_margin} {
      continue
    }
    set inst [$block findInst $gate]
    set input [$inst findITerm CLK]
    set names [clock_eco_registers_below $input]
    set wanted [expr {int(ceil(($::clock_eco_margin - $slack) / $slow_chain))}]
    lassign [fitting $wanted $names] count launch
    set count [enable_hold_fitting $gate $count]
    set slow_hold [expr {[dict exists $slow hold $gate] ? [dict get $slow hold $gate] : inf}]
    set fast_hold [expr {[dict exists $fast hold $gate] ? [dict get $fast hold $gate] : inf}]
    puts $channel [format "gate enable at SS: %s, setup %.1f ps, enable hold %.1f ps at SS and %.1f at FF, %d registers, %d of %d buffers (launch slack %.1f ps)" \
      $gate $slack $slow_hold $fast_hold [llength $names] $count $wanted $launch]
    if {$count > 0} {
      clock_eco_delay $input $count
      clock_eco_shift $names $count
      incr gated $count
    }
  }
  puts $channel "Clock ECO: $delayed buffers before early groups, $gated before clock gates"
  close $channel
  puts "clock_eco: $delayed buffers before early groups, $gated before clock gates"
}

# Top's tree balanced again against the tiles on global-route parasitics
# The tree stage balances on placement estimates. In cluster_route4 the routed trunk then brought the
# tiles' clock pins 45 to 76 ps later than estimated, the lane-0 tiles 33 ps after the lane-1 tiles,
# and the top's long gated branches up to 40 ps later, while its compact branches in the west strip kept
# their estimate. The global route saw most of that (tile pins 345 to 377 ps against 360 to 402 routed,
# top branches mostly within 12 ps of routed), so the taps and the top's branches are delayed again here,
# with the same delay buffers and aims as in the tree stage. The sourcing session has the slow corner
# alone, the SDC read, and the global route in place.
# Each clock pin keeps what the global route adds to its placement estimate, and the new buffers are
# judged on placement estimates plus that, since they stand beside their loads. Global-route parasitics
# taken between incremental routes left the estimator inconsistent (EST-0104) once a buffer had been
# taken out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx2_ASAP7_75t_L
set settled {}
lassign [tile_insertion $::env(CLUSTER_TILE_LIB)] inside_min inside_max
set tile_inside [expr {($inside_min + $inside_max) / 2.0}]

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"}]
}

proc pin_arrival {name} {
  set corners [lindex [dict values [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]] 0]
  set offset [expr {[dict exists $::arrival_offsets $name] ? [dict get $::arrival_offsets $name] : 0.0}]
  return [expr {[dict get $corners SS] * 1e12 + $offset}]
}

proc refresh {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Aims
# As in the tree stage: AXI registers 20 ps after the tiles' mean, and the core registers on the AXI
# gate's feed (clock_axi_launch_N leaves) 20 ps before it.
set aims {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_axi_launch_* [[$driver getInst] getName]]} {
      dict set aims [$iterm getName] -20.0
    } elseif {$clock eq "axi_clk"} {
      dict set aims [$iterm getName] 20.0
    }
  }
}
proc aim {name} {
  return [expr {[dict exists $::aims $name] ? [dict get $::aims $name] : 0.0}]
}

# Target latency in ps for the top's registers
# The tiles' mean, and what routing adds to the tiles and not to the top: from global route to the
# routed top of cluster_route4, the tiles' clock pins came 14 to 24 ps later (19 on average), and the
# top's branches about 2 ps later on average.
set route_growth 15.0
proc tile_latency {} {
  set tiles {}
  foreach pin [get_pins u_tile_p*_l*/clk] {
    lappend tiles [expr {[pin_arrival [get_full_name $pin]] + $::tile_inside + $::route_growth}]
  }
  return [mean $tiles]
}

# Clock latency in ps of every register of the top less its aim, by clock pin
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_pin $pin] getName]
      set offset [expr {[dict exists $::latency_offsets $name] ? [dict get $::latency_offsets $name] : 0.0}]
      dict set found $name [expr {[dict get $corners SS] * 1e12 + $offset - [aim $name]}]
    }
  }
  return $found
}

# Buffers for a delay in ps
proc buffer_count {delay} {
  return [expr {$delay > $::chain_delay / 2 ? int(round($delay / $::chain_delay)) : 0}]
}

# The newest buffer before a pin comes out again, and its loads go back on its input net
proc take_back {pin} {
  set buffer [[[[$::block findITerm $pin] getNet] getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Counts by group of pins, each with a reference pin below them, and the target of the references
# A buffer that leaves its references further from the target comes out again, and its pins are settled.
proc delay_pins {counts {target ""}} {
  set before {}
  dict for {pins order} $counts {
    dict set before $pins [pin_arrival [lindex $order 1]]
  }
  dict for {pins order} $counts {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[$::block findITerm $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[mean $xs] / $::dbu}] [expr {[mean $ys] / $::dbu}]]
    for {set index 0} {$index < [lindex $order 0]} {incr index} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [lmap pin $pins {sta::find_pin $pin}] -location $location \
        -buffer_name clock_balance
    }
  }
  refresh

  set buffers 0
  set taken 0
  dict for {pins order} $counts {
    lassign $order count reference
    set after [pin_arrival $reference]
    if {$after <= [dict get $before $pins]} {
      error "$count delay buffers before [lindex $pins 0] added nothing at $reference"
    }
    incr buffers $count
    set goal [expr {$target eq "" ? "" : $target + [aim $reference]}]
    if {$goal ne "" && abs($after - $goal) > abs([dict get $before $pins] - $goal)} {
      take_back [lindex $pins 0]
      lappend ::settled {*}$pins
      incr buffers -1
      incr taken
    }
  }
  if {$taken} {
    refresh
  }
  return $buffers
}

set arrival_offsets {}
set latency_offsets {}
report_clock_arrivals $reports/5_1_arrivals_before_balance.rpt [dict create SS $::env(CLUSTER_TILE_LIB)]

# What the global route adds to each clock pin
proc clock_pin_arrivals {} {
  set found {}
  foreach pin [concat [get_pins u_tile_p*_l*/clk] [all_registers -clock_pins]] {
    set name [[sta::sta_to_db_pin $pin] getName]
    if {![catch {pin_arrival $name} arrival]} {
      dict set found $name $arrival
    }
  }
  return $found
}
sta::worst_slack_cmd max
set routed_arrivals [clock_pin_arrivals]
set routed_latencies [register_latencies]
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {name arrival} [clock_pin_arrivals] {
  if {[dict exists $routed_arrivals $name]} {
    dict set arrival_offsets $name [expr {[dict get $routed_arrivals $name] - $arrival}]
  }
}
dict for {name latency} [register_latencies] {
  dict set latency_offsets $name [expr {[dict get $routed_latencies $name] - $latency}]
}
set offsets [dict values $latency_offsets]
puts [format "balance: the global route adds %.1f to %.1f ps to the top's registers, %.1f to %.1f to the tiles' pins" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  [tcl::mathfunc::min {*}[lmap pin [get_pins u_tile_p*_l*/clk] {dict get $arrival_offsets [get_full_name $pin]}]] \
  [tcl::mathfunc::max {*}[lmap pin [get_pins u_tile_p*_l*/clk] {dict get $arrival_offsets [get_full_name $pin]}]]]

# Delay of one chain buffer, from the tree stage's chains
sta::worst_slack_cmd max
set stages {}
foreach inst [$block getInsts] {
  if {![string match clock_delay* [$inst getName]]} {
    continue
  }
  set previous [[[$inst findITerm A] getNet] getFirstOutput]
  if {$previous ne "NULL" && [string match clock_delay* [[$previous getInst] getName]]} {
    lappend stages [expr {[pin_arrival [$inst getName]/A] - [pin_arrival [[$previous getInst] getName]/A]}]
  }
}
if {[llength $stages] < 10} {
  error "only [llength $stages] chained delay buffers in the tree to measure a chain buffer on"
}
set chain_delay [mean $stages]
puts [format "balance: chain buffer %.1f ps at SS, from %d stages" $chain_delay [llength $stages]]

# The global router follows every change from here, and routes the changed nets once at the end.
# insert_buffer legalises through the detailed placer, which stops on SIGFPE until it has run once in
# the session.
global_route -start_incremental
refresh

# Taps
# Every tap is brought to the latest one, since the lanes' trunk wires come out on different layers.
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  foreach lane {0 1} {
    foreach pair {0 1 2} {
      dict set arrivals clock_tap_p${pair}_l${lane} [pin_arrival u_tile_p[expr {2 * $pair}]_l${lane}/clk]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set counts {}
  dict for {tap arrival} $arrivals {
    if {"$tap/A" in $settled} {
      continue
    }
    set count [buffer_count [expr {$latest - $arrival}]]
    if {$count > 0} {
      regexp {p(\d)_l(\d)} $tap -> pair lane
      dict set counts [list $tap/A] [list $count u_tile_p[expr {2 * $pair}]_l${lane}/clk]
    }
  }
  puts [format "taps round %d: %.1f to %.1f ps" $round [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
  if {![dict size $counts]} {
    break
  }
  puts [format "taps round %d: %d taps delayed by %d buffers" $round [dict size $counts] [delay_pins $counts $latest]]
}

# Points of the top's tree
# Every buffer and clock gate from the two buffers at the root down, as in the tree stage.
proc tree_points {} {
  set points {}
  set queue {clock_top_registers clock_top_gates}
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set inst [$::block findInst $name]
    set gate [is_clock_gate $inst]
    set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    dict set points $name [list [expr {$gate ? "CLK" : "A"}] $output]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_clock_gate $load] || [string match BUFx* [[$load getMaster] getName]])} {
        lappend queue [$load getName]
      }
    }
  }
  return $points
}

set points {}
dict for {name point} [tree_points] {
  dict set points $name [lindex $point 0]
}
set parent {}
set children {}
dict for {name pin} $points {
  set above [branch_above [[$block findInst $name] findITerm $pin] $points]
  dict set parent $name $above
  dict lappend children $above $name
}
proc depth {name} {
  set above [dict get $::parent $name]
  return [expr {$above eq "" ? 0 : [depth $above] + 1}]
}
set levels {}
dict for {name pin} $points {
  dict lappend levels [depth $name] $name
}
set point_registers {}
foreach register [dict keys [register_latencies]] {
  set above [branch_above [$block findITerm $register] $points]
  if {$above eq ""} {
    error "$register hangs from no point of the top's tree"
  }
  dict lappend point_registers $above $register
}

# Latest register under each point and its latency, from the deepest points up
proc latest_registers {latencies} {
  set latest {}
  foreach level [lsort -integer -decreasing [dict keys $::levels]] {
    foreach name [dict get $::levels $level] {
      set found {}
      if {[dict exists $::point_registers $name]} {
        foreach register [dict get $::point_registers $name] {
          lappend found [list [dict get $latencies $register] $register]
        }
      }
      if {[dict exists $::children $name]} {
        foreach child [dict get $::children $name] {
          if {[dict exists $latest $child]} {
            lappend found [dict get $latest $child]
          }
        }
      }
      if {[llength $found]} {
        dict set latest $name [lindex [lsort -real -index 0 $found] end]
      }
    }
  }
  return $latest
}

# The tiles wait for the latest register of the top
for {set step 0} {$step < 6} {incr step} {
  set late [expr {[tcl::mathfunc::max {*}[dict values [register_latencies]]] - [tile_latency]}]
  puts [format "trunk step %d: latest register of the top %.1f ps after the target" $step $late]
  set count [buffer_count $late]
  if {!$count} {
    break
  }
  delay_pins [dict create {clock_trunk_1/A} [list $count u_tile_p0_l0/clk]]
}

# Every point from the root down
foreach level [lsort -integer [dict keys $levels]] {
  for {set round 0} {$round < 4} {incr round} {
    set target [tile_latency]
    set latest [latest_registers [register_latencies]]
    set counts {}
    foreach name [dict get $levels $level] {
      set pins [list $name/[dict get $points $name]]
      if {![dict exists $latest $name] || [lindex $pins 0] in $settled} {
        continue
      }
      lassign [dict get $latest $name] latency register
      set count [buffer_count [expr {$target - $latency}]]
      if {$count > 0} {
        dict set counts $pins [list $count $register]
      }
    }
    if {![dict size $counts]} {
      break
    }
    puts [format "depth %d round %d: %d points delayed by %d buffers" $level $round [dict size $counts] \
      [delay_pins $counts $target]]
  }
}

# Registers still early by more than half a buffer
for {set round 0} {$round < 3} {incr round} {
  set target [tile_latency]
  set groups {}
  dict for {register latency} [register_latencies] {
    set count [buffer_count [expr {$target - $latency}]]
    if {$count > 0 && $register ni $settled} {
      dict lappend groups [list [[[$block findITerm $register] getNet] getName] $count] $register
    }
  }
  set counts {}
  dict for {group registers} $groups {
    dict set counts $registers [list [lindex $group 1] [lindex $registers 0]]
  }
  if {![dict size $counts]} {
    break
  }
  puts [format "registers round %d: %d groups delayed by %d buffers" $round [dict size $counts] \
    [delay_pins $counts $target]]
}

# The new buffers' nets routed
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_balanced.rpt -allow_congestion
estimate_parasitics -global_routing
set arrival_offsets {}
set latency_offsets {}
read_constraints_again
sta::worst_slack_cmd max
set target [tile_latency]
set offsets [lmap value [dict values [register_latencies]] {expr {$value - $target}}]
puts [format "balance: top registers %.1f to %.1f ps off their aims about the target of %.1f ps, %d buffers" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_balance*]]]
report_clock_arrivals $reports/5_1_arrivals_balanced.rpt [dict create SS $::env(CLUSTER_TILE_LIB)]

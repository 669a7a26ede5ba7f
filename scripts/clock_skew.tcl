# Clock skew across the tiles and the top, sourced by the flat timing session
# The late arrival of the rising edge is taken at the clock pin of every register of both levels.
# Clock gates are no registers here, only points on the tree.
set skew_limit 100.0

set arrivals {}
set unclocked {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  # A pin that no clock reaches can still read an arrival of 0.
  if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]

set skew_file [open $out/clock_skew.txt w]
puts $skew_file "Clock arrival at the registers, mode $mode, corner $corner (ps, late rising edge)"
puts $skew_file ""
if {[llength $arrivals] == 0} {
  close $skew_file
  result clock_skew $mode/$corner 0 "no register has a clock arrival"
  return
}

# Spread by level, then the earliest and latest registers
set levels [dict create]
foreach entry $arrivals {
  lassign $entry arrival name
  set level [expr {[regexp {^(u_tile_p\d_l\d)/} $name -> tile] ? $tile : "top"}]
  if {![dict exists $levels $level]} {
    dict set levels $level [list $arrival $arrival 0]
  }
  lassign [dict get $levels $level] low high count
  dict set levels $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
}
puts $skew_file [format "%-14s %9s %10s %10s %8s" level registers earliest latest spread]
foreach level [lsort [dict keys $levels]] {
  lassign [dict get $levels $level] low high count
  puts $skew_file [format "%-14s %9d %10.1f %10.1f %8.1f" $level $count $low $high [expr {$high - $low}]]
}

puts $skew_file "\nEarliest registers"
foreach entry [lrange $arrivals 0 9] {
  puts $skew_file [format "%10.1f  %s" {*}$entry]
}
puts $skew_file "\nLatest registers"
foreach entry [lreverse [lrange $arrivals end-9 end]] {
  puts $skew_file [format "%10.1f  %s" {*}$entry]
}
if {[llength $unclocked]} {
  puts $skew_file "\nRegisters without a clock arrival: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] {
    puts $skew_file "  $name"
  }
}
close $skew_file

set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
result clock_skew $mode/$corner [expr {$skew <= $skew_limit && [llength $unclocked] == 0}] \
  [format "%.1f ps against %.0f ps over %d registers, earliest %s at %.1f ps, latest %s at %.1f ps%s" \
    $skew $skew_limit [llength $arrivals] [lindex $earliest 1] [lindex $earliest 0] \
    [lindex $latest 1] [lindex $latest 0] \
    [expr {[llength $unclocked] ? ", [llength $unclocked] registers without a clock" : ""}]]

# Arrival of the stall and the broadcast element at every tile, sourced by the flat timing session
# The arrival is taken at the first cell input behind the tile's pin, on the worst path through it.

proc through_pin {tile pins check} {
  set path_end [lindex [find_timing_paths -path_delay $check -through [get_pins $tile/$pins] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  set arrival ""
  foreach point [get_property $path_end points] {
    if {[string match $tile/* [get_full_name [get_property $point pin]]]} {
      set arrival [get_property $point arrival]
      break
    }
  }
  return [list $arrival [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

set report [open $out/stall_broadcast.txt w]
puts $report "Stall and broadcast element at the tiles' pins, corner $corner (ps)"
puts $report "Late arrivals go with setup slack, early arrivals with hold slack."
puts $report ""
puts $report [format "%-14s %-11s %8s %8s %8s %8s  %s" tile pin late setup early hold "startpoint (late path)"]

set missing {}
set worst_setup {inf ""}
set worst_hold {inf ""}
foreach tile $tile_names {
  foreach {label pins} {hold hold bcast_own bcast_own* bcast_pair bcast_pair*} {
    set late [through_pin $tile $pins max]
    set early [through_pin $tile $pins min]
    if {$late eq "" || $early eq "" || [lindex $late 0] eq "" || [lindex $early 0] eq ""} {
      # A lower pipe's tiles never select the pair's element: the cluster ties their ctl_upper low.
      if {$label eq "bcast_pair" && [regexp {_p[024]_} $tile]} {
        puts $report [format "%-14s %-11s %8s" $tile $label "not selected (lower pipe)"]
        continue
      }
      lappend missing $tile/$label
      puts $report [format "%-14s %-11s %8s" $tile $label "no path"]
      continue
    }
    lassign $late late_arrival setup start
    lassign $early early_arrival hold
    puts $report [format "%-14s %-11s %8.1f %8.1f %8.1f %8.1f  %s" \
      $tile $label $late_arrival $setup $early_arrival $hold $start]
    if {$setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $tile/$label]
    }
    if {$hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $tile/$label]
    }
    if {$label eq "hold" && ![string match *u_freeze* $start]} {
      lappend missing "$tile/hold (from $start, not the freeze register)"
    }
  }
}
close $report

set good [expr {[llength $missing] == 0 && [lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}]
set text [format "worst setup slack %.1f ps at %s, worst hold slack %.1f ps at %s" \
  [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
if {[llength $missing]} {
  append text ", no path through [join [lrange $missing 0 4] {, }]"
}
result stall_broadcast_report $corner $good $text

# Port timing for the model check
# An input gets its arrival and an output its required time, each late and early, and both get their
# worst setup and hold slack over every path through the port. The flat session writes this table, and
# the model's read-back sets the same arrivals and required times and writes its own.

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc port_figures {port} {
  set pin [sta::get_port_pin $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set late ""
  set early ""
  foreach edge {rise fall} {
    set arrival_max [get_property $pin arrival_max_$edge]
    set arrival_min [get_property $pin arrival_min_$edge]
    set slack_max [get_property $pin slack_max_$edge]
    set slack_min [get_property $pin slack_min_$edge]
    if {$input} {
      set late_value $arrival_max
      set early_value $arrival_min
    } else {
      set late_value [expr {[finite $arrival_max] && [finite $slack_max] ? $arrival_max + $slack_max : "-"}]
      set early_value [expr {[finite $arrival_min] && [finite $slack_min] ? $arrival_min - $slack_min : "-"}]
    }
    if {[finite $late_value] && ($late eq "" || $input == ($late_value > $late))} {
      set late $late_value
    }
    if {[finite $early_value] && ($early eq "" || $input == ($early_value < $early))} {
      set early $early_value
    }
  }
  set slack_max [get_property $pin slack_max]
  set slack_min [get_property $pin slack_min]

  # A port without a constrained path has no slack, and an input that reaches nothing keeps required
  # times of zero, which are not figures either.
  if {![finite $slack_max] && ![finite $slack_min]} {
    return {- - - -}
  }
  if {$input && [finite $late] && [finite $early] && [finite $slack_max] && [finite $slack_min]
      && abs($late + $slack_max) < 0.001 && abs($early - $slack_min) < 0.001} {
    return {- - - -}
  }
  set figures {}
  foreach value [list $late $early $slack_max $slack_min] {
    lappend figures [expr {[finite $value] ? [format %.1f $value] : "-"}]
  }
  return $figures
}

# The slacks are brought up to date first, because reading a port's arrival before them crashes OpenSTA.
proc write_port_timing {file} {
  report_worst_slack -max
  report_worst_slack -min
  set channel [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {clk VDD VSS}} {
      puts $channel "[get_property $port direction] $name [join [port_figures $port]]"
    }
  }
  close $channel
}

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

# Tile timing, area and threshold reports, written after every stage that changes the netlist

proc worst_setup {file label args} {
  set path_end [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1 {*}$args] 0]
  if {$path_end eq ""} {
    puts $file [format "%-26s %8s" $label none]
    return
  }
  puts $file [format "%-26s %8.1f  %s -> %s" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Setup at SS and hold at FF, on parasitics that the caller has estimated or extracted
proc tile_reports {stage} {
  set reports $::env(TILE_REPORTS)
  report_design_area
  report_vt_split $reports/${stage}_vt.txt $::env(TILE_SLVT_PCT)
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.txt

  # Worst setup slack by interface
  set summary [open $reports/${stage}_paths.txt w]
  worst_setup $summary "operands in" -from [get_ports {opa* opb* opc*}]
  worst_setup $summary "forwarding in" -from [get_ports fwd_in*]
  worst_setup $summary "control word in" -from [get_ports ctl_*]
  worst_setup $summary "mask in" -from [get_ports mask_*]
  worst_setup $summary "broadcast in" -from [get_ports {bcast_own* bcast_pair*}]
  worst_setup $summary "shift count in" -from [get_ports {shift_count_own* shift_count_pair*}]
  worst_setup $summary "hold, reset, gating in" -from [get_ports {hold rst gate_en}]
  worst_setup $summary "results out" -to [get_ports res*]
  worst_setup $summary "forwarding out" -to [get_ports fwd_out*]
  worst_setup $summary "broadcast out" -to [get_ports bcast_out*]
  worst_setup $summary "shift count out" -to [get_ports shift_count_out*]
  worst_setup $summary "compare mask out" -to [get_ports cmp_mask*]
  worst_setup $summary "register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]
  puts $summary ""

  # Worst paths with their depth
  # Depth counts every cell on the path, and logic the cells other than buffers and inverters.
  puts $summary [format "%8s %6s %6s  %-44s %s" slack depth logic startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    set logic 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
        if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr logic
        }
      }
    }
    puts $summary [format "%8.1f %6d %6d  %-44s %s" [get_property $path_end slack] $depth $logic \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $summary

  # Each search frees the paths of the one before, so the slack is taken at once.
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF] 0] slack]
  puts [format "%s: worst setup at SS %.1f ps, worst hold at FF %.1f ps" $stage $setup $hold]
  report_tns -digits 1
}

# Tile placement: repair, legalisation and the placed timing
source flow/common.tcl
read_db $::env(TILE_INPUT)
kit_settings
read_sdc $::env(TILE_FUNC_SDC)

# Repair
# Scan enable is left free here, or repair would skip its net of about 1,600 SE pins as a constant.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(TILE_OUTPUT)

# Placed timing: setup at SS, hold at FF
set reports $::env(TILE_REPORTS)
estimate_parasitics -placement
report_design_area > $reports/6_place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.txt
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_place_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_place_hold.txt

# Worst setup slack by interface, then the worst paths with their depth in cells
proc worst_setup {file label args} {
  set path_end [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1 {*}$args] 0]
  if {$path_end eq ""} {
    puts $file [format "%-26s %8s" $label none]
    return
  }
  puts $file [format "%-26s %8.1f  %s -> %s" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set summary [open $reports/6_place_paths.txt w]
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

# Depth counts every cell on the path, and logic the cells other than buffers.
puts $summary [format "%8s %6s %6s  %-44s %s" slack depth logic startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  set logic 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
      if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
  }
  puts $summary [format "%8.1f %6d %6d  %-44s %s" [get_property $path_end slack] $depth $logic \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

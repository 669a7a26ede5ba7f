# Flat session of the cluster at one corner for the hand-off: stall and broadcast arrivals, the timing
# model, and the port timing that the model is held against

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input: $path"
  }
  return $path
}

foreach name {HANDOFF_SDC HANDOFF_TOP_NETLIST HANDOFF_TILE_NETLIST HANDOFF_TOP_SPEF HANDOFF_TILE_SPEF} {
  need_file $::env($name)
}

# Liberty of the corner, every threshold flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty [need_file $lib_dir/$file]
  }
}

# The tile's netlist under all twelve instances
read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design viu_cluster

set tile_names [lsort [lmap cell [get_cells u_tile_p*_l*] {get_full_name $cell}]]
if {[llength $tile_names] != 12} {
  error "found [llength $tile_names] tile instances, expected 12"
}
foreach tile $tile_names {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "$tile is not linked to the tile's netlist"
  }
}

# Constraints, then the parasitics of both levels
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_TOP_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(HANDOFF_TILE_SPEF)
}

report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed annotation report in $out/annotation.txt"
}

# Arrival at the first cell input behind a tile pin, on the worst path through it
proc through_pin {tile pins check} {
  set path_end [lindex [find_timing_paths -path_delay $check -through [get_pins $tile/$pins] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match $tile/* $pin]} {
      return [list [get_property $point arrival] [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] $pin]
    }
  }
  error "no point inside $tile on the $check path through $tile/$pins"
}

# Stall and broadcast at every tile
# Each row gives the late arrival with its setup slack and the early arrival with its hold slack.
set table [open $out/stall_broadcast.txt w]
puts $table "corner $corner"
puts $table "annotation $unannotated $partial"
foreach tile $tile_names {
  foreach {signal pins} {hold hold bcast_own bcast_own* bcast_pair bcast_pair*} {
    set late [through_pin $tile $pins max]
    set early [through_pin $tile $pins min]

    # The lower pipe's tiles never select the pair's element, since the cluster ties their ctl_upper low.
    if {$signal eq "bcast_pair" && [regexp {_p[024]_} $tile] && $late eq "" && $early eq ""} {
      puts $table "row $tile $signal unselected"
      continue
    }
    if {$late eq "" || $early eq ""} {
      error "no path through $tile/$pins"
    }
    if {$signal eq "hold" && (![string match *u_freeze* [lindex $late 2]] || ![string match *u_freeze* [lindex $early 2]])} {
      error "$tile/hold is reached from [lindex $late 2] and [lindex $early 2], not from the freeze register"
    }
    puts $table [format "row %s %s %.1f %.1f %.1f %.1f %s %s" $tile $signal \
      [lindex $late 0] [lindex $late 1] [lindex $early 0] [lindex $early 1] [lindex $late 2] [lindex $early 2]]
  }
  flush $table
}

# Stall at its port
# A path end lives only until the next search, so its figures are read at once.
proc to_port {port check} {
  set path_end [lindex [find_timing_paths -path_delay $check -to [get_ports $port] -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no path to $port"
  }
  return [list [get_property [lindex [get_property $path_end points] end] arrival] [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]]]
}

set late [to_port iss_stall max]
set early [to_port iss_stall min]
puts $table [format "port iss_stall %.1f %.1f %.1f %.1f %s %s" [lindex $late 0] [lindex $late 1] \
  [lindex $early 0] [lindex $early 1] [lindex $late 2] [lindex $early 2]]
close $table

report_checks -path_delay max -to [get_ports iss_stall] -fields {slew cap fanout} -digits 1 > $out/iss_stall.txt
report_checks -path_delay min -to [get_ports iss_stall] -fields {slew cap fanout} -digits 1 >> $out/iss_stall.txt

# Timing model and port timing
# The model is written here rather than over the tile's own model, because the tile's scalar input
# constraints leave out the slow edges that the long operand wires bring to the upper pipes' tiles.
# write_timing_model leaves out the derates, so the check's table is written at nominal delay, after
# one at the derates of the SDC for comparison. A Liberty arc has one delay for each edge, the late
# one, so hold at the outputs is left out of the check.
if {[info exists ::env(HANDOFF_MODEL)]} {
  write_timing_model -library_name viu_cluster_$corner $::env(HANDOFF_MODEL)
  source [file dirname [info script]]/port_timing.tcl
  write_port_timing $out/ports_derated.txt
  unset_timing_derate
  set_false_path -hold -to [all_outputs]
  write_port_timing $out/ports.txt
}

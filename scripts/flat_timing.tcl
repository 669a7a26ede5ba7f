# Flat timing of the cluster in OpenSTA, one mode and one corner per session
# The tile's netlist is the module of all twelve u_tile_* instances, so paths run through the tiles' own
# cells instead of their timing models. An empty SPEF variable times that level without parasitics,
# and the results say so.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set results [open $out/results.txt w]

proc result {key item good text} {
  set line [format "%s %s: %s %s" $key $item [expr {$good ? "PASS" : "FAIL"}] $text]
  puts $::results $line
  flush $::results
  puts $line
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input: $path"
  }
  return $path
}

# Every input is looked for first, so that a missing one fails the session at once.
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  if {$::env($name) ne ""} {
    need_file $::env($name)
  }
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

# Netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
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

# Constraints
# The SDC comes before the SPEF, so that its loads and reference pins are timed on the parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Parasitics, the top's and each tile instance's own
set parasitics {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  lappend parasitics top
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tile_names {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  lappend parasitics tiles
}
puts $results "parasitics: [expr {[llength $parasitics] ? [join $parasitics " and "] : "none"}]"
flush $results

# Every driver must be annotated once SPEF is read, including those of nets that cross a tile's pins.
report_parasitic_annotation > $out/annotation.txt
if {[llength $parasitics]} {
  set channel [open $out/annotation.txt]
  set annotation [read $channel]
  close $channel
  set unannotated 0
  set partial 0
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  result flat_timing $mode/$corner/parasitics [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated drivers without parasitics, $partial partially annotated"
}

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "FF" ? "min" : "max"}]
set check_name [expr {$check eq "min" ? "hold" : "setup"}]

# Level of a pin: the tile instance that holds it, or the top
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_p\d_l\d)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Worst slack, TNS and failing endpoints by level
# A path whose start and end lie in one tile is that tile's. Every other path crosses a boundary.
set totals [dict create]
set endpoints [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach path_end $endpoints {
  set slack [get_property $path_end slack]
  set start [level_of [get_property $path_end startpoint]]
  set end [level_of [get_property $path_end endpoint]]
  set groups [list all]
  if {$start eq $end} {
    lappend groups [expr {$start eq "top" ? "top" : "inside a tile"}]
    if {$start ne "top"} {
      lappend groups $start
    }
  } else {
    lappend groups "across a boundary"
  }
  foreach group $groups {
    if {![dict exists $totals $group]} {
      dict set totals $group [list inf 0.0 0 0]
    }
    lassign [dict get $totals $group] worst total count failing
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set totals $group [list $worst $total $count $failing]
  }
}

set table [open $out/timing.txt w]
puts $table "Flat $check_name timing, mode $mode, corner $corner, parasitics: [expr {[llength $parasitics] ? [join $parasitics " and "] : "none"}]"
puts $table ""
puts $table [format "%-20s %10s %12s %10s %9s" paths "WNS (ps)" "TNS (ps)" endpoints failing]
foreach group [concat {all top "inside a tile" "across a boundary"} $tile_names] {
  if {[dict exists $totals $group]} {
    lassign [dict get $totals $group] worst total count failing
    puts $table [format "%-20s %10.1f %12.1f %10d %9d" $group $worst $total $count $failing]
  } else {
    puts $table [format "%-20s %10s" $group "no paths"]
  }
}
close $table

if {![dict exists $totals all]} {
  result flat_timing $mode/$corner/$check_name 0 "no constrained endpoint"
} else {
  lassign [dict get $totals all] worst total count failing
  result flat_timing $mode/$corner/$check_name [expr {$worst >= 0}] \
    [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" $worst $total $failing $count]
}

# Worst paths overall and through the tiles' pins
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $out/worst_paths.txt
set boundary [get_pins [lmap tile $tile_names {string cat $tile /*}]]
report_checks -path_delay $check -through $boundary -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $out/crossing_paths.txt
report_checks -path_delay $check -through $boundary -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $out/crossing_paths.txt

# Skew, then the stall and broadcast arrivals, from the same session
source [file dirname [info script]]/clock_skew.tcl
if {$mode eq "func"} {
  source [file dirname [info script]]/stall_broadcast.tcl
}
close $results

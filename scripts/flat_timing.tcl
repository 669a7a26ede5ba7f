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

# Sequential Liberty with open clock gates
# The kit's ICG cells give the falling GCLK edge of an open gate its own arc under the condition ENA or SE.
# Where case analysis makes that condition 1 (shift holds scan_en at 1), OpenSTA drops the unconditional
# CLK to GCLK arc, the only one with a rising edge, and the gate's registers lose their clock. The copy read
# here has that arc without its condition, as in the sign-off command's own timing, so an open gate passes
# both edges and a gate that can close still has every arc.
proc open_gate_liberty {source target} {
  set channel [open [need_file $source]]
  set text [read $channel]
  close $channel
  set gates [regexp -all {cell \(ICG} $text]
  set opened [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $opened != $gates} {
    error "$source: $opened conditional GCLK arcs for $gates clock gates"
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  return $target
}

# Liberty of the corner, every threshold flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach vt {R L SL} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty [need_file $lib_dir/$file]
  }
  set file asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty [open_gate_liberty $lib_dir/$file $out/liberty/$file]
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
# OpenSTA also lists drivers that reach no load: outputs left open (the tree's clkload cells), cells
# whose net has no other pin, and unused input ports. They have no wire, so no SPEF can hold them. Each is
# set apart only after its connections show that no leaf input or output port hangs on it.
proc has_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {!$found && [$iterator has_next]} {
    set found [[$iterator next] is_load]
  }
  $iterator finish
  return $found
}

report_parasitic_annotation -report_unannotated > $out/annotation.txt
if {[llength $parasitics]} {
  set channel [open $out/annotation.txt]
  set annotation [split [read $channel] "\n"]
  close $channel
  set counts {}
  set loaded {}
  set loadless {}
  set section ""
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "driver $name of the annotation report not found"
      }
      if {[has_load $pin]} {
        lappend loaded $name
      } else {
        lappend loadless $name
      }
    } elseif {$section eq "" && [string trim $line] ne ""} {
      error "unexpected line in the annotation report: $line"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"] ||
      [llength $loaded] + [llength $loadless] != [dict get $counts unannotated]} {
    error "annotation report of $out/annotation.txt not understood"
  }
  set partial [dict get $counts "partially unannotated"]
  set channel [open $out/annotation.txt a]
  puts $channel "\nUnannotated drivers with a load: [llength $loaded]"
  puts $channel [join $loaded "\n"]
  puts $channel "\nDrivers without a load, so without a wire: [llength $loadless]"
  close $channel
  result flat_timing $mode/$corner/parasitics [expr {[llength $loaded] == 0 && $partial == 0}] \
    [format "%d drivers without parasitics%s, %d partially annotated, %d drivers without a load" \
      [llength $loaded] [expr {[llength $loaded] ? " (first [lindex $loaded 0])" : ""}] $partial \
      [llength $loadless]]
}

# Level of a pin: the tile instance that holds it, or the top
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_p\d_l\d)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Clocks at the registers
# A register whose clock pin gets no rising or no falling edge is not timed at all, so the mode fails.
set registers 0
set unclocked {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
    continue
  }
  incr registers
  set clocked [llength [get_property $pin clocks]]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set clocked 0
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
set channel [open $out/unclocked.txt w]
puts $channel "Registers without a clock, mode $mode, corner $corner: [llength $unclocked] of $registers"
puts $channel [join $unclocked "\n"]
close $channel
set clock_text [expr {[llength $unclocked] ? \
  ", [llength $unclocked] of $registers registers without a clock (first [lindex $unclocked 0])" : \
  ", every one of $registers registers clocked"}]

# Setup and hold at the slow corner, hold at the fast one
set checks [expr {$corner eq "FF" ? {hold} : {setup hold}}]
set boundary [get_pins [lmap tile $tile_names {string cat $tile /*}]]
foreach check_name $checks {
  set check [expr {$check_name eq "hold" ? "min" : "max"}]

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

  set table [open $out/timing_$check_name.txt w]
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
    result flat_timing $mode/$corner/$check_name 0 "no constrained endpoint$clock_text"
  } else {
    lassign [dict get $totals all] worst total count failing
    set crossing ""
    if {[dict exists $totals "across a boundary"]} {
      set crossing [format ", across a boundary %.1f ps" [lindex [dict get $totals "across a boundary"] 0]]
    }
    result flat_timing $mode/$corner/$check_name [expr {$worst >= 0 && $registers && [llength $unclocked] == 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing%s%s" $worst $total $failing $count \
        $crossing $clock_text]
  }

  # Worst paths overall and through the tiles' pins
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $out/worst_$check_name.txt
  report_checks -path_delay $check -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $out/crossing_$check_name.txt
  report_checks -path_delay $check -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $out/crossing_$check_name.txt
}

# Skew, then the stall and broadcast arrivals, from the same session
source [file dirname [info script]]/clock_skew.tcl
if {$mode eq "func"} {
  source [file dirname [info script]]/stall_broadcast.tcl
}
close $results

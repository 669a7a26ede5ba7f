# Abstract of the routed cluster for the core
source flow/common.tcl
read_db $::env(HANDOFF_CLUSTER_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set output $::env(HANDOFF_OUTPUT)

write_abstract_lef -bloat_occupied_layers $output
set channel [open $output]
set abstract [read $channel]
close $channel

# Supply pins
# The pins are the M8 and M9 straps of the grid, where the core's grid lands, rather than the stubs
# that the grid generator leaves at the die's edges.
foreach net {VDD VSS} {
  set shapes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend shapes $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $scale}] \
          [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
      }
    }
  }
  if {![dict exists $shapes M8] || ![dict exists $shapes M9]} {
    error "$net has no straps on M8 and M9"
  }
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set pin "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer {M8 M9} {
    append pin "      LAYER $layer ;\n[join [dict get $shapes $layer] \n]\n"
  }
  append pin "    END\n  END $net\n"
  if {[regsub "  PIN $net\n.*?\n  END $net\n" $abstract $pin abstract] != 1} {
    error "the abstract has no single pin $net"
  }
}

# Obstructions
# They stop at M7, so that M8 and M9 carry only the straps. The bloated ones stop short of the die's
# north edge, so each is widened to the outline.
set obstructions [string first "\n  OBS\n" $abstract]
if {$obstructions < 0} {
  error "the abstract has no obstructions"
}
set tail [string range $abstract $obstructions end]
set removed 0
foreach layer {M8 M9} {
  incr removed [regsub "\n    LAYER $layer ;\n(?:     RECT \[^\n\]*\n)+" $tail "\n" tail]
}
if {$removed != 2} {
  error "the abstract has no obstructions on M8 and M9 to leave out"
}
set die [$block getDieArea]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
regsub -all {RECT [^\n]*} $tail $outline tail
set abstract [string replace $abstract $obstructions end $tail]

set channel [open $output w]
puts -nonewline $channel $abstract
close $channel

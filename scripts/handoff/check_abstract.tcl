# Read-back of the cluster's abstract in OpenROAD: pin sides, supply pins and obstruction layers
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster viu_cluster]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) holds no macro viu_cluster"
}
set width [$master getWidth]
set height [$master getHeight]
set faults {}

# Signal pins on M7 at the south edge or on M4 at the west edge, supply pins on M8 and M9 only
set counts [dict create south 0 west 0]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {$supply} {
        continue
      }
      if {$layer eq "M7" && [$box yMin] == 0} {
        dict incr counts south
      } elseif {$layer eq "M4" && [$box xMin] == 0} {
        dict incr counts west
      } else {
        lappend faults "$name on $layer at [$box xMin] [$box yMin], off the south and west edges"
      }
    }
  }
  if {$supply && [lsort -unique $layers] ne {M8 M9}} {
    lappend faults "$name has shapes on [lsort -unique $layers], not on M8 and M9 alone"
  }
  if {![llength $layers]} {
    lappend faults "$name has no shape"
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend faults "no $type pin $name"
  }
}

# Obstructions cover the whole outline on M1 to M7 and stop there
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend blocked [$layer getName]
  if {[$layer getRoutingLevel] > 7} {
    lappend faults "obstruction on [$layer getName]"
  } elseif {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height} {
    lappend faults "obstruction on [$layer getName] covers part of the outline"
  }
}
if {[lsort -unique $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend faults "obstructions on [lsort -unique $blocked], expected M1 to M7"
}

set dbu [[ord::get_db] getDbuPerMicron]
puts [format "%s: viu_cluster %.3f x %.3f um, %d pins (%d south, %d west), obstructions on %s" $::env(HANDOFF_LEF) \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]] \
  [dict get $counts south] [dict get $counts west] [join [lsort -unique $blocked] ", "]]
if {[llength $faults]} {
  error "[llength $faults] faults in the abstract: [join [lrange $faults 0 9] {; }]"
}

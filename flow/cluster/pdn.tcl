# Cluster power grid: M8 and M9 over the die, stacked down to the tiles' M5 pins and the top's rails
source flow/common.tcl
read_db $::env(CLUSTER_INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap positions from the tiles
# pdngen takes a stripe set's offset to the centre of its first stripe, from the core's lower edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pipe0 [[$block findInst u_tile_p0_l0] getBBox]
set pipe1 [[$block findInst u_tile_p1_l0] getBBox]
set pipe_pitch [expr {([$pipe1 yMin] - [$pipe0 yMin]) / double($dbu)}]
set tile_centre [expr {([$pipe0 yMin] + [$pipe0 yMax]) / 2.0 / $dbu - $core_bottom}]
set channel_centre [expr {([$pipe0 yMax] + [$pipe1 yMin]) / 2.0 / $dbu - $core_bottom}]

# M5 columns of the tile's own straps
# The channel stripes stand on the tile's strap columns, ground first as in the tile. Every other
# column of the tile's north edge holds forwarding pins at the M5 pitch, and a stripe there, with its
# via stacks down to every rail, leaves those nets no M4 for the jog that each pair of them needs in
# the channel (DRT-0255). The floorplan puts both halves on the same strap phase.
set tile_master [[$block findInst u_tile_p0_l0] getMaster]
set shapes {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend shapes [list [$box xMin] [$box xMax] [$mterm getSigType]]
      }
    }
  }
}
set widest [tcl::mathfunc::max {*}[lmap shape $shapes {expr {[lindex $shape 1] - [lindex $shape 0]}}]]
set straps [lsort -unique -integer -index 0 [lmap shape $shapes {
  if {[lindex $shape 1] - [lindex $shape 0] != $widest} continue
  set shape
}]]
lassign [lindex $straps 0] ground_left ground_right first_type
lassign [lindex $straps 1] power_left
lassign [lindex $straps 2] next_left
if {$first_type ne "GROUND"} {
  error "the tile's first M5 strap is not ground"
}
set strap_width [expr {($ground_right - $ground_left) / double($dbu)}]
set strap_spacing [expr {($power_left - $ground_right) / double($dbu)}]
set strap_pitch [expr {($next_left - $ground_left) / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach lane {0 1} {
  set tile_left [expr {[[[$block findInst u_tile_p0_l$lane] getBBox] xMin] / double($dbu)}]
  set phase($lane) [expr {fmod($tile_left - $core_left + $ground_left / double($dbu) + $strap_width / 2.0, $strap_pitch)}]
}
if {abs($phase(0) - $phase(1)) > 0.001} {
  error "the halves' strap columns are out of phase ($phase(0) and $phase(1) um)"
}

# Top grid
# M5 stripes run only in the strips and channels, where they join the rails.
# M8 carries 0.6 um pairs only: three over every tile, 7 um apart, which feed all of the tile's M5
# straps, and one over every channel and strip, which feeds only the top's rows there. Every via stack
# from M5 to M8 leaves M6 and M7 pads as tall as the M8 strap, and the kit allows M6 no taller than
# 0.64 um (M6.W.2); under the 1.6 um pairs of cluster_route4 the pads were 1.536 um tall, and the
# 21-cut V7 arrays lacked M7 enclosure (V7.M7.EN.1). Three 8-cut stacks a strap give each tile strap
# 24 cuts a layer, against 20 in one stack before, and the horizontal M6 tracks under the pairs, which
# the pads take, are 3.6 um of the tile's 21.6 against 3.2 before.
# Straps of 1 um and wider need 1 um of spacing on M8 and M9.
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $phase(0) -starts_with GROUND
foreach tile_pair {-7.0 0.0 7.0} {
  add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 0.5 -pitch $pipe_pitch \
    -offset [expr {$tile_centre + $tile_pair - 0.55}]
}
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 0.5 -pitch $pipe_pitch \
  -offset [expr {fmod($channel_centre - 0.55, $pipe_pitch)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0

# Vias above M6 need a wider cut pitch than pdngen's default, which breaks the kit's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# The halo above and below a tile is 0.2 um, so that the M5 stripes reach the rail where the rows end,
# 0.54 um from the tile. At 0.5 um pdngen gave that rail no via stack, and at 0.4 um it removed them
# (PDN-0195), which left the rail fed only in the west strip and between the halves, 270 um apart.
define_pdn_grid -name tiles -macro -cells viu_tile -halo {0.5 0.2 0.5 0.2} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

source flow/cluster/power_check.tcl
write_db $::env(CLUSTER_OUTPUT)

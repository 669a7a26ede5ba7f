# Tile ECO on the routed database: threshold swaps for setup
source flow/common.tcl
source flow/tile/report.tcl
set reports $::env(TILE_REPORTS)
read_db $::env(TILE_INPUT)
kit_settings
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set spef [file rootname $::env(TILE_INPUT)].spef
foreach corner $::kit_corners {
  read_spef -corner $corner $spef
}

# Setup by threshold swaps
# Routed parasitics cost the tile 44 ps of setup against the global route's estimate. Flavours of one
# cell share its footprint and pins, so a swap needs no new placement or wiring; sizing and pin swaps
# would, and are left out. The global router's callbacks crash a swap on a routed database unless an
# incremental route is open, and closing it changes no guide here.
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint -skip_pin_swap

# The swap move may also pick another size of one footprint, whose pins can differ: those go back.
set swapped 0
set restored 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $new {}]} {
    incr swapped
  } else {
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr restored
  }
}
global_route -end_incremental
puts "eco: $swapped threshold swaps kept, $restored changes of size put back"

write_db $::env(TILE_OUTPUT)
write_def [file rootname $::env(TILE_OUTPUT)].def

# Timing on the new cells
# The wiring is the route's, so its extraction stands.
file copy -force $spef [file rootname $::env(TILE_OUTPUT)].spef
report_clock_skew -setup -scenes SS -digits 1 > $reports/10_eco_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/10_eco_skew.txt
tile_reports 10_eco

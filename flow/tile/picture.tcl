# Layout picture of a tile database, and its M2 and M4 congestion at global route, drawn off-screen
read_db $::env(TILE_INPUT)
set reports $::env(TILE_REPORTS)
set stage [file rootname [file tail $::env(TILE_INPUT)]]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list -1 -1 [expr {[$die xMax] / $dbu + 1}] [expr {[$die yMax] / $dbu + 1}]]

save_image -area $area -width 2400 $reports/${stage}_layout.png

# Congestion of the two east-west layers
if {[string match *groute $stage]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  foreach layer {M2 M4} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 2400 $reports/${stage}_congestion_$layer.png
  }
}

exit

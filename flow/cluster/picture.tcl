# Layout and M6/M7 congestion pictures of a routed cluster database, drawn off-screen
read_db $::env(CLUSTER_INPUT)
set reports $::env(CLUSTER_REPORTS)
set stage [file rootname [file tail $::env(CLUSTER_INPUT)]]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list -2 -2 [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]

save_image -area $area -width 2400 $reports/${stage}_layout.png

# Congestion by layer, at global route
# The heat map reads the router's gcell usage from the database, and draws nothing until rebuilt.
if {[string match *groute $stage]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  foreach layer {M6 M7} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 2400 $reports/${stage}_congestion_$layer.png
  }
}

exit

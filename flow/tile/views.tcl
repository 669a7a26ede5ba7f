# Views of the routed tile for the cluster: abstract LEF or one corner's timing model
source flow/common.tcl
read_db $::env(TILE_INPUT)
kit_settings

# Abstract
# M1 to M4 are blocked over the whole tile. M5 is left out of the obstructions, because the cluster
# blocks it over the tiles with its own obstructions, cut around the tile's pins and straps. A
# whole-tile M5 rectangle made the cluster's global router take about 5 of the 9 M6 tracks over
# every tile. The cluster lays out with this file as written.
if {$::env(TILE_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUTPUT)
  set channel [open $::env(TILE_OUTPUT)]
  set abstract [read $channel]
  close $channel
  set m5_rule {\n    LAYER M5 ;\n(?:     RECT [^\n]*\n)+}
  set obstructions [string first "\n  OBS\n" $abstract]
  if {$obstructions < 0 || [llength [regexp -all -inline -start $obstructions $m5_rule $abstract]] != 1} {
    error "the abstract has no single M5 obstruction to leave out"
  }
  set abstract [string replace $abstract $obstructions end \
    [regsub $m5_rule [string range $abstract $obstructions end] "\n"]]
  set channel [open $::env(TILE_OUTPUT) w]
  puts -nonewline $channel $abstract
  close $channel
  exit
}

# Timing model
# Each corner is written in a session of its own. With several loaded, every model gets the slow
# corner's clock to output, which hides hold misses at the cluster. The SDC leaves out its drivers
# for the views, because write_timing_model counts a driving cell into every arc.
# Interim views, from the global-route database before the tile is routed, take the global route's
# parasitics instead of extracted ones.
set ::clock_tree_built 1
if {[info exists ::env(TILE_INTERIM)]} {
  read_sdc $::env(TILE_FUNC_SDC)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set spef [file rootname $::env(TILE_OUTPUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_sdc $::env(TILE_FUNC_SDC)
  read_spef $spef
}
write_timing_model -library_name viu_tile_$::env(KIT_CORNERS) $::env(TILE_OUTPUT)

# What the SDC's derates take from each input's setup and hold checks, which write_timing_model leaves
# at nominal delay; flow/tile/view_derates.py adds it to the model's check tables after this session.
source flow/tile/view_derates.tcl
view_derates [file rootname $::env(TILE_OUTPUT)].derates

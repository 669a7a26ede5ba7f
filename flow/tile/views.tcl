# Views of the routed tile for the cluster: abstract LEF or one corner's timing model
source flow/common.tcl
read_db $::env(TILE_INPUT)
kit_settings

# Blocking M1 to M5 whole leaves the cluster only M6 and M7 over the tile.
if {$::env(TILE_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUTPUT)
  exit
}

# Timing model
# Each corner is written in a session of its own. With several loaded, every model gets the slow
# corner's clock to output, which hides hold misses at the cluster. The SDC leaves out its drivers
# for the views, because write_timing_model counts a driving cell into every arc.
set spef [file rootname $::env(TILE_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
read_spef $spef
write_timing_model -library_name viu_tile_$::env(KIT_CORNERS) $::env(TILE_OUTPUT)

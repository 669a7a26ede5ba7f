# Views of the placed tile for the cluster: abstract LEF or one corner's timing model
source flow/common.tcl
read_db $::env(TILE_INPUT)
kit_settings
read_sdc $::env(TILE_FUNC_SDC)
estimate_parasitics -placement

# Blocking M1 to M5 whole leaves the cluster only M6 and M7 over the tile.
if {$::env(TILE_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUTPUT)
} else {
  write_timing_model -library_name viu_tile_$::env(KIT_CORNERS) $::env(TILE_OUTPUT)
}

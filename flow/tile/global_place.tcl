# Timing-driven global placement of the tile
source flow/common.tcl
read_db $::env(TILE_INPUT)
kit_settings
read_sdc $::env(TILE_FUNC_SDC)

# Scan enable is left free in the flow, or repair would skip its net of about 1,900 SE pins as a constant.
unset_case_analysis [get_ports scan_en]

# Routability mode inflates cells where the estimated wiring crowds, which the long and thin tile needs
# in its middle, where the lane's east-west wires meet.
global_placement -timing_driven -routability_driven -density $::env(TILE_DENSITY)

write_db $::env(TILE_OUTPUT)

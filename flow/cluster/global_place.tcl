# Cluster global placement of the top's own cells, tiles fixed, clocks ideal
source flow/common.tcl
read_db $::env(CLUSTER_INPUT)
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
kit_settings
read_sdc $::env(CLUSTER_FUNC_SDC)

# Scan enable left free
# Buffering and repair pass over a net held by case analysis, and scan_en reaches every clock gate,
# flop and tile, so the flow times it as an ordinary input.
unset_case_analysis [get_ports scan_en]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -routability_driven -density $::env(CLUSTER_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(CLUSTER_OUTPUT)

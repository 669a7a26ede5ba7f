# Tile placement: port buffers, repair, legalisation and the placed timing
source flow/common.tcl
source flow/tile/report.tcl
read_db $::env(TILE_INPUT)
kit_settings
read_sdc $::env(TILE_FUNC_SDC)

# Scan enable is left free here, or repair would skip its net of about 1,900 SE pins as a constant.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. buffer_ports skips inputs under
# case analysis, which is why scan enable is freed first.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Repair
# Setup is repaired with scan enable held low again, because sign-off holds it constant in both modes
# and never times its paths to the SE pins. SLVT is loaded for this repair, which swaps flavours on
# the failing paths only, and its share is counted after the stage.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_utilization 70

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(TILE_OUTPUT)

estimate_parasitics -placement
tile_reports 6_place

# Tile power grid: M1 and M2 rails, M3 and M5 straps, supply pins on M5
source flow/common.tcl
read_db $::env(TILE_INPUT)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::env(TILE_M3_STRAP) m3_width m3_spacing m3_pitch m3_offset
lassign $::env(TILE_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset

# The cluster reaches the M5 pins from M8 and M9 by via stacks, so the tile stops at M5.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M3 -width $m3_width -spacing $m3_spacing -pitch $m3_pitch -offset $m3_offset
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(TILE_OUTPUT)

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

# Register-file input buffers at their pins
# The placer has no pull on a buffer between two two-pin nets on one line, and it left pipe 3's beside
# the tile, 127 um from their pins, where the port drove the whole wire (448 ps of slew). At its pin
# the buffer drives the long wire instead, which repair can size and buffer. The output buffers stay
# where the placer puts them, since at the pin the tile's own output drove the wire and the register
# file's outputs lost 40 ps. The placement stage legalises the moved buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match rf_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[regexp {^input\d+$} [$buffer getName]]} {
      set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
      $buffer setLocation $x [$core yMin]
    }
  }
}

write_db $::env(CLUSTER_OUTPUT)

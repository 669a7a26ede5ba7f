# Netlist of a final database for flat timing, without physical-only cells
read_db $::env(NETLIST_DB)

# Taps, fill, decaps and anything else without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
